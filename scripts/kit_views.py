import os
import re

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"


def pdk_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise RuntimeError("PDK_ROOT is not set")
    path = os.path.join(root, "sky130A", "libs.ref", *parts)
    if not os.path.isfile(path):
        raise RuntimeError(f"missing kit file {path}")
    return path


def cell_models():
    return [pdk_path("sky130_fd_sc_hd", "verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]


def sram_model(work_dir):
    # the kit model declares its memory after the first use, which Icarus rejects under -g2012, so a
    # run-time copy moves the declaration up and turns off the per-access messages
    text = open(pdk_path("sky130_sram_macros", "verilog", SRAM + ".v")).read()
    memory = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
    first_reg = re.search(r"^\s*reg\s+csb0_reg;", text, re.M)
    verbose = re.search(r"parameter VERBOSE = 1 ;", text)
    if not (memory and first_reg and verbose) or first_reg.start() > memory.start():
        raise RuntimeError("the SRAM model no longer has the expected layout, patch not applied")
    text = text[:memory.start()] + text[memory.end():]
    text = text[:first_reg.start()] + memory.group(0) + text[first_reg.start():]
    text = text.replace("parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;")
    path = os.path.join(work_dir, SRAM + ".v")
    with open(path, "w") as out:
        out.write(text)
    return path
