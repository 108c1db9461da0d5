# parasitics of a routed database, written as SPEF; run in a process of its own, because OpenRCX rewrites
# the wires that it extracts, and the detailed router then stops on their non-orthogonal steps (DRT-1010)
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
