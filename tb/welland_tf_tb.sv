`timescale 1ns/1ps

module welland_tf_tb;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;
  localparam int EITHER = 3;

  localparam int UNMAPPED = 0;
  localparam int IDENTITY = 1;
  localparam int READ_WRITE = 2;
  localparam int COUNTER = 3;

  localparam int PHASE_NONE = 0;
  localparam int PHASE_TRANSFER = 1;
  localparam int PHASE_QUIET = 2;
  localparam int PHASE_OTHER = 3;

  localparam logic [1:0] RAW = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;
  localparam logic [1:0] CHECK = 2'd3;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] PRIOR = 12'h00c;
  localparam logic [11:0] SLOPE = 12'h010;
  localparam logic [11:0] DROP_LAYER = 12'h100;
  localparam logic [11:0] DROP_FULL = 12'h104;
  localparam logic [11:0] DROP_BUSY = 12'h108;
  localparam logic [11:0] SEED_REJECT = 12'h10c;
  localparam logic [11:0] SEED_ACCEPT = 12'h110;
  localparam logic [11:0] TRACKS = 12'h114;
  localparam logic [11:0] ABANDONED = 12'h118;

  localparam longint LATENCY = 128;
  localparam longint SEED_SPACING = 96;
  localparam int VECTOR_DEPTH = 1 << 17;
  localparam real RESET_MINIMUM_NS = 100.0;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // a track without a fit leaves turn and hit count open
  localparam logic [95:0] EMPTY_TRACK_MASK = ~(96'h7f << 84);

  real trig_period = 12.0;
  real fab_period = 20.0;
  real fab_phase = 7.3;

  logic        trig_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        trig_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;

  logic        hit_valid = 1'b0;
  logic [31:0] hit_data = '0;
  logic        seed_valid = 1'b0;
  logic [63:0] seed_data = '0;
  logic        track_valid;
  logic [95:0] track_data;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // functional mode holds both scan controls low, while the chain inputs toggle
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  welland_tf dut (
    .trig_clk(trig_clk),
    .trig_rst_n(trig_rst_n),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .seed_valid(seed_valid),
    .seed_data(seed_data),
    .track_valid(track_valid),
    .track_data(track_data),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint trig_cycle = 0;
  longint fab_edges = 0;

  always @(posedge trig_clk) trig_cycle <= trig_cycle + 1;
  always @(posedge fab_clk) fab_edges <= fab_edges + 1;

  int errors = 0;
  int lanes = 3;
  real watchdog_ns = 400000.0;

  logic stop = 1'b0;

  function automatic void report_error(input string message);
    errors++;
    $display("ERROR %0.1f ns, trig cycle %0d: %s", $realtime, trig_cycle, message);
    if (errors >= 30)
      stop = 1'b1;
  endfunction

  function automatic void abort(input string message);
    errors++;
    $display("ERROR %0.1f ns, trig cycle %0d: %s", $realtime, trig_cycle, message);
    stop = 1'b1;
  endfunction

  // the caller of a stop runs on until it waits, so the verdict is printed a moment later
  initial begin
    wait (stop === 1'b1);
    #0.001;
    $display("stopped after %0d errors", errors);
    $display("BENCH FAIL");
    $finish(0);
  end

  task automatic watchdog_arm(input real span_ns);
    watchdog_ns = $realtime + span_ns;
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns)
        abort("watchdog expired");
    end
  end

  // word formats

  function automatic logic [31:0] make_hit(input logic parity, input logic [5:0] layer, input logic [9:0] wire_number,
                                           input logic [11:0] drift, input logic side);
    return {parity, layer, wire_number, drift, side, 2'b00};
  endfunction

  function automatic logic [63:0] make_seed(input logic parity, input logic [11:0] curvature, input logic [15:0] phi0,
                                            input logic [11:0] tag);
    return {parity, 1'b0, curvature, phi0, tag, 22'h0};
  endfunction

  function automatic logic [95:0] empty_track(input logic [63:0] seed, input logic incomplete);
    logic [95:0] track;
    track = '0;
    track[95] = 1'b1;
    track[93] = incomplete;
    track[83:72] = seed[61:50];
    track[71:56] = seed[49:34];
    track[11:0] = seed[33:22];
    return track;
  endfunction

  function automatic string track_text(input logic [95:0] track);
    return $sformatf("no_fit %0d abandoned %0d incomplete %0d passes %0d turn %0d hits %0d curvature %0d phi0 %0d z0 %0d tan_lambda %0d chi2 %0d lanes %b tag %03h",
                     track[95], track[94], track[93], track[92:91], track[90:88], track[87:84], track[83:72],
                     track[71:56], $signed(track[55:46]), $signed(track[45:34]), track[33:18], track[17:12],
                     track[11:0]);
  endfunction

  // register map

  logic [31:0] model_value [1024];
  logic [31:0] reset_value [1024];
  logic        counters_known = 1'b0;

  function automatic int register_kind(input logic [11:0] address);
    if (address[1:0] != 2'b00)
      return UNMAPPED;
    if (address == 12'h000)
      return IDENTITY;
    if (address >= 12'h004 && address <= 12'h018)
      return READ_WRITE;
    if (address >= 12'h040 && address <= 12'h0fc)
      return READ_WRITE;
    if (address >= 12'h100 && address <= 12'h118)
      return COUNTER;
    return UNMAPPED;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == 12'h004)
      return 32'h0000_0003;
    if (address == 12'h008)
      return 32'h03ff_03ff;
    if (address == 12'h00c)
      return 32'h000f_03ff;
    if (address == 12'h010 || address == 12'h014)
      return 32'h0000_0fff;
    if (address == 12'h018)
      return 32'h0000_ffff;
    if (address >= 12'h040 && address <= 12'h05c)
      return 32'h00ff_013f;
    if (address >= 12'h060 && address <= 12'h07c)
      return 32'hffff_03ff;
    if (address >= 12'h080 && address <= 12'h0fc)
      return 32'h0000_00ff;
    return 32'h0;
  endfunction

  function automatic logic [31:0] register_reset(input logic [11:0] address);
    int k;
    logic [7:0] stereo;
    case (address)
      12'h000: return {24'h5746_01, 8'(lanes)};
      12'h004: return 32'h0000_0003;
      12'h008: return 32'h0020_0100;
      12'h00c: return 32'h0004_0000;
      12'h014: return 32'h0000_0040;
      12'h018: return 32'h0000_0040;
      default: ;
    endcase
    if (address >= 12'h040 && address <= 12'h05c)
      return 32'h0040_0108 + 32'(address[4:2]);
    if (address >= 12'h060 && address <= 12'h07c) begin
      k = int'(address[4:2]);
      stereo = (k % 2 == 0) ? 8'h20 : 8'he0;
      return {stereo, stereo, 6'h0, 10'(120 + 40 * k)};
    end
    if (address >= 12'h080 && address <= 12'h0fc)
      return 32'(2 + int'(address[6:2]) / 4);
    return 32'h0;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      12'h000: return "ID";
      12'h004: return "CONTROL";
      12'h008: return "WINDOW";
      12'h00c: return "PRIOR";
      12'h010: return "SLOPE";
      12'h014: return "DRIFT";
      12'h018: return "PASS1_LIMIT";
      12'h100: return "DROP_LAYER";
      12'h104: return "DROP_FULL";
      12'h108: return "DROP_BUSY";
      12'h10c: return "SEED_REJECT";
      12'h110: return "SEED_ACCEPT";
      12'h114: return "TRACKS";
      12'h118: return "ABANDONED";
      default: ;
    endcase
    if (address >= 12'h040 && address <= 12'h05c)
      return $sformatf("LAYER_MAP %0d", address[4:2]);
    if (address >= 12'h060 && address <= 12'h07c)
      return $sformatf("LAYER_GEOM %0d", address[4:2]);
    if (address >= 12'h080 && address <= 12'h0fc)
      return $sformatf("ELOSS %0d", address[6:2]);
    return $sformatf("address %03h", address);
  endfunction

  function automatic void model_reset();
    model_value = reset_value;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    if (register_kind(address) == READ_WRITE)
      model_value[address[11:2]] = data & register_mask(address);
    else if (register_kind(address) == COUNTER)
      model_value[address[11:2]] = '0;
  endfunction

  function automatic int expected_result(input logic [11:0] address, input logic write, input logic [2:0] size);
    if (size != WORD)
      return ERROR;
    if (register_kind(address) == UNMAPPED)
      return ERROR;
    if (write && register_kind(address) == IDENTITY)
      return ERROR;
    return OKAY;
  endfunction

  function automatic string result_text(input int result);
    if (result == OKAY)
      return "OKAY";
    if (result == ERROR)
      return "ERROR";
    if (result == LOST)
      return "no response";
    return "pending";
  endfunction

  // AHB-Lite master, with a second slave on the bus that inserts wait states

  typedef struct packed {
    logic [1:0]  operation;
    logic        select;
    logic [1:0]  trans;
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
    logic [1:0]  expect_result;
    logic        compare;
    logic [31:0] value;
  } bus_operation_t;

  bus_operation_t bus_operation [$];
  int             operation_result [$];
  logic [31:0]    operation_data [$];
  int             operation_wait [$];
  real            operation_taken_ns [$];

  bus_operation_t bus_request [$];
  int             request_operation [$];
  int             bus_result [$];
  logic [31:0]    bus_data [$];
  int             bus_wait [$];
  real            bus_taken_ns [$];

  logic           bus_active = 1'b0;
  logic           bus_noise = 1'b0;
  int             bus_longest_wait = 0;

  task automatic bus_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    ahb_hready = 1'b1;
  endtask

  task automatic bus_push(input bus_operation_t request, input int operation);
    bus_request.push_back(request);
    request_operation.push_back(operation);
  endtask

  // other-slave transfers and idle or busy ones between the operations
  task automatic bus_push_noise();
    bus_operation_t noise;
    int choice;
    noise = '0;
    noise.size = WORD;
    noise.data = $urandom;
    noise.address = 12'($urandom);
    noise.write = 1'($urandom_range(0, 1));
    noise.expect_result = 2'(OKAY);
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      noise.trans = NONSEQ;
      noise.address = 12'($urandom_range(0, 71) * 4);
      bus_push(noise, -1);
    end else if (choice == 1) begin
      noise.select = 1'b1;
      noise.trans = IDLE;
      bus_push(noise, -1);
    end else if (choice == 2) begin
      noise.trans = IDLE;
      bus_push(noise, -1);
    end
  endtask

  task automatic bus_expand();
    bus_operation_t request;
    int kind;
    bus_request = {};
    request_operation = {};
    for (int i = 0; i < bus_operation.size(); i++) begin
      request = bus_operation[i];
      kind = register_kind(request.address);
      if (bus_noise && request.operation != RAW)
        bus_push_noise();
      if (request.operation != RAW) begin
        request.select = 1'b1;
        request.trans = NONSEQ;
        request.size = WORD;
      end
      if (request.operation == READ) begin
        request.write = 1'b0;
        request.expect_result = 2'(expected_result(request.address, 1'b0, WORD));
        request.compare = kind == READ_WRITE || kind == IDENTITY || (kind == COUNTER && counters_known);
        request.value = model_value[request.address[11:2]];
      end else if (request.operation == CHECK) begin
        request.write = 1'b0;
        request.expect_result = 2'(OKAY);
        request.compare = 1'b1;
      end else if (request.operation == WRITE) begin
        request.write = 1'b1;
        request.expect_result = 2'(expected_result(request.address, 1'b1, WORD));
        request.compare = 1'b0;
        if (request.expect_result == 2'(OKAY))
          model_write(request.address, request.data);
      end
      bus_push(request, i);
    end
  endtask

  task automatic bus_serve();
    int count;
    int next;
    int presented;
    int current;
    int current_kind;
    int other_wait;
    int cycles;
    logic taken;
    logic ready;
    logic error_first;
    bus_operation_t request;

    count = bus_request.size();
    bus_result = {};
    bus_data = {};
    bus_wait = {};
    bus_taken_ns = {};
    for (int i = 0; i < count; i++) begin
      bus_result.push_back(-1);
      bus_data.push_back('0);
      bus_wait.push_back(0);
      bus_taken_ns.push_back(-1.0);
    end
    next = 0;
    presented = -1;
    current = -1;
    current_kind = PHASE_NONE;
    other_wait = 0;
    cycles = 0;
    taken = 1'b1;
    error_first = 1'b0;
    request = '0;

    while (1) begin
      @(negedge fab_clk);

      if (fab_rst_n !== 1'b1) begin
        for (int i = 0; i < count; i++)
          if (bus_result[i] < 0)
            bus_result[i] = LOST;
        bus_drive_idle();
        break;
      end

      // data phase of this cycle
      ready = 1'b1;
      if (current_kind == PHASE_TRANSFER) begin
        cycles++;
        ready = ahb_hreadyout === 1'b1;
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) begin
          if (error_first)
            report_error($sformatf("ERROR response for %s longer than two cycles", register_name(bus_request[current].address)));
          error_first = 1'b1;
        end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
          if (!error_first)
            report_error($sformatf("ERROR response for %s without its first cycle", register_name(bus_request[current].address)));
          bus_result[current] = ERROR;
        end else if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1) begin
          if (error_first)
            report_error($sformatf("ERROR response for %s cut to one cycle", register_name(bus_request[current].address)));
          bus_result[current] = OKAY;
          bus_data[current] = ahb_hrdata;
          if (!bus_request[current].write && $isunknown(ahb_hrdata))
            report_error($sformatf("read data of %s unknown", register_name(bus_request[current].address)));
        end else if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b0) begin
          if (error_first)
            report_error($sformatf("ERROR response for %s cut to one cycle", register_name(bus_request[current].address)));
        end else begin
          report_error("hreadyout or hresp unknown in a data phase");
        end
        if (bus_result[current] >= 0)
          bus_wait[current] = cycles;
        if (cycles > bus_longest_wait)
          bus_longest_wait = cycles;
        if (cycles > 400)
          abort($sformatf("access to %s never ends", register_name(bus_request[current].address)));
      end else if (current_kind == PHASE_QUIET) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          report_error("IDLE or BUSY transfer without a zero-wait OKAY");
        ready = ahb_hreadyout === 1'b1;
        if (ready && current >= 0)
          bus_result[current] = OKAY;
      end else if (current_kind == PHASE_OTHER) begin
        ready = other_wait == 0;
        if (other_wait > 0)
          other_wait--;
        if (ready)
          bus_result[current] = OKAY;
      end

      // address phase of this cycle
      if (taken) begin
        if (next < count) begin
          presented = next;
          next++;
        end else begin
          presented = -1;
        end
      end

      if (presented >= 0) begin
        request = bus_request[presented];
        ahb_hsel = request.select;
        ahb_htrans = request.trans;
        ahb_haddr = request.address;
        ahb_hwrite = request.write;
        ahb_hsize = request.size;
      end else if (taken) begin
        ahb_hsel = 1'($urandom_range(0, 1));
        ahb_htrans = IDLE;
        ahb_haddr = 12'($urandom);
        ahb_hwrite = 1'($urandom_range(0, 1));
        ahb_hsize = WORD;
      end
      if (current >= 0 && current_kind != PHASE_QUIET && bus_request[current].write)
        ahb_hwdata = bus_request[current].data;
      else
        ahb_hwdata = $urandom;
      ahb_hready = ready;

      // state after the coming rising edge
      if (ready) begin
        current = presented;
        current_kind = PHASE_NONE;
        cycles = 0;
        error_first = 1'b0;
        if (presented >= 0) begin
          bus_taken_ns[presented] = $realtime + fab_period / 2.0;
          if (request.trans == IDLE || request.trans == BUSY) begin
            if (request.select) begin
              current_kind = PHASE_QUIET;
            end else begin
              bus_result[presented] = OKAY;
              current = -1;
            end
          end else if (request.select) begin
            current_kind = PHASE_TRANSFER;
          end else begin
            current_kind = PHASE_OTHER;
            other_wait = $urandom_range(0, 3);
          end
        end else if (ahb_hsel) begin
          current_kind = PHASE_QUIET;
        end
        taken = 1'b1;
      end else begin
        taken = 1'b0;
      end

      if (next >= count && current < 0)
        break;
    end
  endtask

  task automatic bus_check();
    bus_operation_t request;
    string what;
    string verb;
    int operation;
    operation_result = {};
    operation_data = {};
    operation_wait = {};
    operation_taken_ns = {};
    for (int i = 0; i < bus_operation.size(); i++) begin
      operation_result.push_back(-1);
      operation_data.push_back('0);
      operation_wait.push_back(0);
      operation_taken_ns.push_back(-1.0);
    end
    for (int i = 0; i < bus_request.size(); i++) begin
      request = bus_request[i];
      operation = request_operation[i];
      if (operation >= 0) begin
        operation_result[operation] = bus_result[i];
        operation_data[operation] = bus_data[i];
        operation_wait[operation] = bus_wait[i];
        operation_taken_ns[operation] = bus_taken_ns[i];
      end
      verb = "read of";
      if (request.write)
        verb = "write to";
      what = $sformatf("%s %s (htrans %0d hsize %0d hsel %0d)", verb, register_name(request.address), request.trans,
                       request.size, request.select);
      if (request.expect_result != 2'(EITHER) && bus_result[i] != int'(request.expect_result))
        report_error($sformatf("%s gave %s, expected %s", what, result_text(bus_result[i]),
                               result_text(int'(request.expect_result))));
      else if (bus_result[i] == OKAY && request.compare && bus_data[i] !== request.value)
        report_error($sformatf("%s returned %08h, expected %08h", what, bus_data[i], request.value));
    end
  endtask

  // one process runs the bus, because every task call is expanded in place
  initial begin
    forever begin
      wait (bus_active === 1'b1);
      bus_expand();
      bus_serve();
      bus_check();
      bus_active = 1'b0;
    end
  end

  task automatic bus_go();
    if (bus_active)
      abort("bench: two processes use the bus");
    bus_active = 1'b1;
    wait (bus_active === 1'b0);
  endtask

  task automatic queue_clear();
    bus_operation = {};
  endtask

  task automatic queue_operation(input logic [1:0] operation, input logic select, input logic [1:0] trans,
                                 input logic [11:0] address, input logic write, input logic [2:0] size,
                                 input logic [31:0] data, input int expect_result, input logic compare,
                                 input logic [31:0] value);
    bus_operation_t request;
    request.operation = operation;
    request.select = select;
    request.trans = trans;
    request.address = address;
    request.write = write;
    request.size = size;
    request.data = data;
    request.expect_result = 2'(expect_result);
    request.compare = compare;
    request.value = value;
    bus_operation.push_back(request);
  endtask

  task automatic queue_read(input logic [11:0] address);
    queue_operation(READ, 1'b1, NONSEQ, address, 1'b0, WORD, 32'h0, OKAY, 1'b0, 32'h0);
  endtask

  task automatic queue_write(input logic [11:0] address, input logic [31:0] data);
    queue_operation(WRITE, 1'b1, NONSEQ, address, 1'b1, WORD, data, OKAY, 1'b0, 32'h0);
  endtask

  task automatic queue_check(input logic [11:0] address, input logic [31:0] value);
    queue_operation(CHECK, 1'b1, NONSEQ, address, 1'b0, WORD, 32'h0, OKAY, 1'b1, value);
  endtask

  task automatic queue_read_all();
    for (int address = 0; address < 12'h11c; address += 4)
      if (register_kind(12'(address)) != UNMAPPED)
        queue_read(12'(address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    queue_clear();
    queue_write(address, data);
    bus_go();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    queue_clear();
    queue_read(address);
    bus_go();
    data = operation_data[0];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    queue_clear();
    queue_check(address, value);
    bus_go();
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output int result, output logic [31:0] read_data);
    queue_clear();
    queue_operation(RAW, 1'b1, NONSEQ, address, write, WORD, data, EITHER, 1'b0, 32'h0);
    bus_go();
    result = operation_result[0];
    read_data = operation_data[0];
  endtask

  // trigger-side stimulus, by trig_clk cycle

  longint      hit_due [$];
  logic [31:0] hit_word [$];
  longint      seed_due [$];
  logic [63:0] seed_word [$];
  logic        scramble_idle = 1'b1;

  task automatic push_hit(input longint cycle, input logic [31:0] word);
    if (hit_due.size() > 0 && cycle <= hit_due[hit_due.size() - 1])
      abort("bench: hits scheduled out of order");
    hit_due.push_back(cycle);
    hit_word.push_back(word);
  endtask

  task automatic push_seed(input longint cycle, input logic [63:0] word);
    if (seed_due.size() > 0 && cycle <= seed_due[seed_due.size() - 1])
      abort("bench: seeds scheduled out of order");
    seed_due.push_back(cycle);
    seed_word.push_back(word);
  endtask

  task automatic flush_stimulus();
    hit_due = {};
    hit_word = {};
    seed_due = {};
    seed_word = {};
  endtask

  // expected tracks, and the seed history for the latency check

  longint      expect_due [$];
  logic [95:0] expect_track [$];
  logic [95:0] expect_mask [$];
  longint      missed_due [$];
  logic [11:0] missed_tag [$];

  logic        ring_live [256];
  logic        ring_dropped [256];
  longint      ring_cycle [256];
  logic [11:0] ring_tag [256];

  logic        monitor_on = 1'b0;
  logic        loose_tracks = 1'b0;
  longint      trig_live_cycle = NEVER;
  longint      trig_release_edges = 0;
  longint      fab_release_edges = 0;
  real         trig_rise_ns = 0.0;
  int          trig_resets = 0;
  int          fab_resets = 0;
  string       case_label = "";
  longint      case_base = 0;
  int          tracks_seen = 0;
  int          seeds_driven = 0;
  longint      accepted_seed [$];
  longint      latency_high = 0;
  longint      latency_wrong = 0;

  task automatic push_expect(input longint cycle, input logic [95:0] track, input logic [95:0] mask);
    if (expect_due.size() > 0 && cycle <= expect_due[expect_due.size() - 1])
      abort("bench: expected tracks out of order");
    expect_due.push_back(cycle);
    expect_track.push_back(track);
    expect_mask.push_back(mask);
  endtask

  function automatic string cycle_text(input longint cycle);
    if (case_label != "")
      return $sformatf("cycle %0d (%s cycle %0d)", cycle, case_label, cycle - case_base);
    return $sformatf("cycle %0d", cycle);
  endfunction

  task automatic check_latency(input longint now);
    int slot;
    longint latency;
    logic [11:0] tag;
    tag = track_data[11:0];
    slot = int'((now - LATENCY) % 256);
    if (now >= LATENCY && ring_live[slot] && ring_cycle[slot] == now - LATENCY && ring_tag[slot] == tag) begin
      accepted_seed.push_back(now - LATENCY);
      if (LATENCY > latency_high)
        latency_high = LATENCY;
      return;
    end
    latency = -1;
    for (longint back = 1; back < 256; back++) begin
      slot = int'((now - back) % 256);
      if (now >= back && ring_cycle[slot] == now - back && (ring_live[slot] || ring_dropped[slot]) && ring_tag[slot] == tag) begin
        if (ring_dropped[slot]) begin
          report_error($sformatf("track tag %03h in %s belongs to the seed of %s, which was sent while trig_rst_n was low, in its release, or before it fell",
                                 tag, cycle_text(now), cycle_text(now - back)));
          return;
        end
        latency = back;
        break;
      end
    end
    latency_wrong = latency;
    if (latency < 0)
      report_error($sformatf("track tag %03h in %s matches no seed of the last 255 cycles", tag, cycle_text(now)));
    else
      report_error($sformatf("track tag %03h in %s comes %0d cycles after its seed, not %0d", tag, cycle_text(now), latency, LATENCY));
  endtask

  task automatic check_track(input longint now);
    logic due;
    logic [11:0] tag;
    while (expect_due.size() > 0 && expect_due[0] < now) begin
      report_error("bench: expectation passed unchecked");
      void'(expect_due.pop_front());
      void'(expect_track.pop_front());
      void'(expect_mask.pop_front());
    end
    due = expect_due.size() > 0 && expect_due[0] == now;

    if (track_valid === 1'b1) begin
      tracks_seen++;
      tag = track_data[11:0];
      check_latency(now);
      if (due) begin
        if (((track_data ^ expect_track[0]) & expect_mask[0]) != '0 || $isunknown(track_data & expect_mask[0]))
          report_error($sformatf("wrong track for seed tag %03h in %s\n    got      %s\n    expected %s",
                                 expect_track[0][11:0], cycle_text(now), track_text(track_data), track_text(expect_track[0])));
        void'(expect_due.pop_front());
        void'(expect_track.pop_front());
        void'(expect_mask.pop_front());
      end else if (!loose_tracks) begin
        for (int i = 0; i < expect_due.size(); i++)
          if (expect_track[i][11:0] == tag) begin
            report_error($sformatf("early track, seed tag %03h in %s, expected %0d cycles later",
                                   tag, cycle_text(now), expect_due[i] - now));
            return;
          end
        for (int i = missed_due.size() - 1; i >= 0; i--)
          if (missed_tag[i] == tag) begin
            report_error($sformatf("late track, seed tag %03h in %s, expected %0d cycles earlier",
                                   tag, cycle_text(now), now - missed_due[i]));
            return;
          end
        report_error($sformatf("extra track, seed tag %03h in %s: %s", tag, cycle_text(now), track_text(track_data)));
      end
    end else if (track_valid !== 1'b0) begin
      report_error($sformatf("track_valid unknown in %s", cycle_text(now)));
    end else if (due) begin
      report_error($sformatf("missing track for seed tag %03h in %s", expect_track[0][11:0], cycle_text(now)));
      missed_due.push_back(now);
      missed_tag.push_back(expect_track[0][11:0]);
      void'(expect_due.pop_front());
      void'(expect_track.pop_front());
      void'(expect_mask.pop_front());
    end
  endtask

  task automatic drive_trig(input longint now);
    int slot;
    logic live;
    live = trig_rst_n === 1'b1 && now >= trig_live_cycle;

    while (hit_due.size() > 0 && hit_due[0] < now) begin
      report_error("bench: hit passed undriven");
      void'(hit_due.pop_front());
      void'(hit_word.pop_front());
    end
    if (hit_due.size() > 0 && hit_due[0] == now) begin
      hit_valid = 1'b1;
      hit_data = hit_word.pop_front();
      void'(hit_due.pop_front());
    end else begin
      hit_valid = 1'b0;
      if (scramble_idle)
        hit_data = $urandom;
    end

    while (seed_due.size() > 0 && seed_due[0] < now) begin
      report_error("bench: seed passed undriven");
      void'(seed_due.pop_front());
      void'(seed_word.pop_front());
    end
    slot = int'(now % 256);
    ring_cycle[slot] = now;
    ring_live[slot] = 1'b0;
    ring_dropped[slot] = 1'b0;
    if (seed_due.size() > 0 && seed_due[0] == now) begin
      seed_valid = 1'b1;
      seed_data = seed_word.pop_front();
      void'(seed_due.pop_front());
      seeds_driven++;
      ring_tag[slot] = seed_data[33:22];
      ring_live[slot] = live;
      ring_dropped[slot] = !live;
    end else begin
      seed_valid = 1'b0;
      if (scramble_idle)
        seed_data = {$urandom, $urandom};
    end
  endtask

  // outputs are sampled and inputs driven in the middle of each trig_clk cycle
  initial begin
    forever begin
      @(negedge trig_clk);
      if (monitor_on)
        check_track(trig_cycle);
      drive_trig(trig_cycle);
    end
  end

  // scan inputs toggle while scan is off; scan_out is not checked, since the stitched netlist drives it
  // from each chain's last flop
  initial begin
    forever begin
      @(negedge trig_clk);
      scan_in = 8'($urandom);
    end
  end

  task automatic wait_trig_cycle(input longint cycle);
    while (trig_cycle < cycle)
      @(negedge trig_clk);
  endtask

  // resets

  task automatic trig_reset_assert();
    longint first_silent;
    int kept;
    trig_rst_n = 1'b0;
    trig_rise_ns = 1.0e12;
    trig_resets++;
    trig_live_cycle = NEVER;
    loose_tracks = 1'b0;
    first_silent = (trig_clk === 1'b1) ? trig_cycle : trig_cycle + 1;
    kept = 0;
    while (kept < expect_due.size() && expect_due[kept] < first_silent)
      kept++;
    while (expect_due.size() > kept) begin
      void'(expect_due.pop_back());
      void'(expect_track.pop_back());
      void'(expect_mask.pop_back());
    end
    for (int i = 0; i < 256; i++)
      if (ring_live[i]) begin
        ring_live[i] = 1'b0;
        ring_dropped[i] = 1'b1;
      end
  endtask

  // the reset synchronizer lets go after two rising edges, so the cycle after them is the first one out of reset
  task automatic trig_reset_release();
    trig_rst_n = 1'b1;
    trig_rise_ns = $realtime;
    trig_live_cycle = trig_cycle + 2;
    trig_release_edges = fab_edges;
  endtask

  task automatic fab_reset_assert();
    fab_rst_n = 1'b0;
    fab_resets++;
  endtask

  task automatic fab_reset_release();
    fab_rst_n = 1'b1;
    fab_release_edges = fab_edges;
  endtask

  // returns after the second fab_clk rising edge since the count given, so the next access is taken at the third
  task automatic wait_fab_edges(input longint edges);
    while (fab_edges < edges + 2) begin
      @(posedge fab_clk);
      #0.1;
    end
  endtask

  task automatic reset_both(input real width_ns);
    @(posedge trig_clk);
    #(trig_period * 0.35);
    trig_reset_assert();
    fab_reset_assert();
    #(width_ns);
    trig_reset_release();
    fab_reset_release();
    model_reset();
    counters_known = 1'b0;
    wait_fab_edges(fab_release_edges);
    wait_trig_cycle(trig_live_cycle);
    missed_due = {};
    missed_tag = {};
  endtask

  task automatic check_identity();
    logic [31:0] value;
    queue_clear();
    queue_operation(RAW, 1'b1, NONSEQ, 12'h000, 1'b0, WORD, 32'h0, OKAY, 1'b0, 32'h0);
    bus_go();
    value = operation_data[0];
    if (value[31:8] !== 24'h5746_01 || value[7:0] < 3 || value[7:0] > 6) begin
      report_error($sformatf("ID reads %08h", value));
    end else begin
      lanes = int'(value[7:0]);
      reset_value[0] = value;
      model_value[0] = value;
    end
  endtask

  // vector cases

  logic [127:0] vector_record [VECTOR_DEPTH];

  logic [11:0] case_config_address [$];
  logic [31:0] case_config_data [$];
  logic [11:0] case_check_address [$];
  logic [31:0] case_check_data [$];
  int          case_hit_cycle [$];
  logic [31:0] case_hit_data [$];
  int          case_seed_cycle [$];
  logic [63:0] case_seed_data [$];
  int          case_track_cycle [$];
  logic [95:0] case_track_data [$];
  int          case_last_cycle = 0;
  string       case_name = "";

  task automatic load_case(input string name);
    string path;
    int count;
    int kind;
    int cycle;
    logic [127:0] record;
    int seed_tag [int];

    path = {"tests/cases/", name, ".vec"};
    for (int i = 0; i < VECTOR_DEPTH; i++)
      vector_record[i] = {8'hff, 120'h0};
    $readmemh(path, vector_record);

    case_name = name;
    case_config_address = {};
    case_config_data = {};
    case_check_address = {};
    case_check_data = {};
    case_hit_cycle = {};
    case_hit_data = {};
    case_seed_cycle = {};
    case_seed_data = {};
    case_track_cycle = {};
    case_track_data = {};
    case_last_cycle = 0;
    count = 0;

    while (1) begin
      if (count == VECTOR_DEPTH)
        abort($sformatf("%s holds more than %0d records", path, VECTOR_DEPTH));
      record = vector_record[count];
      if ($isunknown(record))
        abort($sformatf("%s record %0d unreadable", path, count));
      kind = int'(record[127:120]);
      cycle = int'(record[119:96]);
      if (kind == 'hff)
        break;
      count++;
      case (kind)
        1: begin
          if (case_hit_cycle.size() > 0 && cycle <= case_hit_cycle[case_hit_cycle.size() - 1])
            abort($sformatf("%s: hits out of order at cycle %0d", path, cycle));
          case_hit_cycle.push_back(cycle);
          case_hit_data.push_back(record[31:0]);
        end
        2: begin
          if (case_seed_cycle.size() > 0 && cycle <= case_seed_cycle[case_seed_cycle.size() - 1])
            abort($sformatf("%s: seeds out of order at cycle %0d", path, cycle));
          case_seed_cycle.push_back(cycle);
          case_seed_data.push_back(record[63:0]);
          seed_tag[cycle] = int'(record[33:22]);
        end
        3: begin
          case_config_address.push_back(record[43:32]);
          case_config_data.push_back(record[31:0]);
        end
        4: begin
          if (case_track_cycle.size() > 0 && cycle <= case_track_cycle[case_track_cycle.size() - 1])
            abort($sformatf("%s: tracks out of order at cycle %0d", path, cycle));
          if (!seed_tag.exists(cycle - int'(LATENCY)) || seed_tag[cycle - int'(LATENCY)] != int'(record[11:0]))
            abort($sformatf("%s: the track of cycle %0d has no seed %0d cycles before it", path, cycle, LATENCY));
          case_track_cycle.push_back(cycle);
          case_track_data.push_back(record[95:0]);
        end
        5: begin
          case_check_address.push_back(record[43:32]);
          case_check_data.push_back(record[31:0]);
        end
        default: abort($sformatf("%s: record %0d has kind %02h", path, count - 1, kind));
      endcase
      if ((kind == 1 || kind == 2 || kind == 4) && cycle > case_last_cycle)
        case_last_cycle = cycle;
    end
    if (case_seed_cycle.size() == 0 || case_check_address.size() == 0)
      abort($sformatf("%s is missing, or holds no seeds or no final register values", path));
    $display("case %s: %0d hits, %0d seeds, %0d tracks, %0d cycles", name, case_hit_cycle.size(),
             case_seed_cycle.size(), case_track_cycle.size(), case_last_cycle + 1);
  endtask

  task automatic configure_case();
    check_identity();
    queue_clear();
    for (int i = 0; i < case_config_address.size(); i++) begin
      if (register_kind(case_config_address[i]) != READ_WRITE && register_kind(case_config_address[i]) != COUNTER)
        report_error($sformatf("case %s writes %s, which cannot be written", case_name, register_name(case_config_address[i])));
      queue_write(case_config_address[i], case_config_data[i]);
    end
    for (int i = 0; i < case_config_address.size(); i++)
      queue_read(case_config_address[i]);
    bus_go();
  endtask

  task automatic schedule_case(input longint base);
    case_label = case_name;
    case_base = base;
    missed_due = {};
    missed_tag = {};
    for (int i = 0; i < case_hit_cycle.size(); i++)
      push_hit(base + case_hit_cycle[i], case_hit_data[i]);
    for (int i = 0; i < case_seed_cycle.size(); i++)
      push_seed(base + case_seed_cycle[i], case_seed_data[i]);
    for (int i = 0; i < case_track_cycle.size(); i++)
      push_expect(base + case_track_cycle[i], case_track_data[i], '1);
  endtask

  // counts that follow from the ports alone, then the values of the case
  task automatic check_case_end(input int tracks, input int seeds);
    logic [31:0] accepted;
    logic [31:0] rejected;
    logic [31:0] sent;
    queue_clear();
    for (int i = 0; i < case_check_address.size(); i++)
      queue_check(case_check_address[i], case_check_data[i]);
    queue_read(SEED_ACCEPT);
    queue_read(SEED_REJECT);
    queue_read(TRACKS);
    bus_go();
    accepted = operation_data[case_check_address.size()];
    rejected = operation_data[case_check_address.size() + 1];
    sent = operation_data[case_check_address.size() + 2];
    if (accepted != tracks || sent != tracks)
      report_error($sformatf("case %s: %0d tracks seen, SEED_ACCEPT %0d, TRACKS %0d", case_name, tracks, accepted, sent));
    if (accepted + rejected != seeds)
      report_error($sformatf("case %s: %0d seeds sent, SEED_ACCEPT %0d plus SEED_REJECT %0d", case_name, seeds, accepted, rejected));
  endtask

  // runs the loaded case from a state just out of reset
  task automatic play_case(input logic start_from_reset);
    longint base;
    int tracks_before;
    int seeds_before;
    if (start_from_reset)
      reset_both(150.0);
    configure_case();
    watchdog_arm(50000.0 + 2.0 * trig_period * (case_last_cycle + 400));
    base = trig_cycle + 8;
    tracks_before = tracks_seen;
    seeds_before = seeds_driven;
    schedule_case(base);
    wait_trig_cycle(base + case_last_cycle + LATENCY + 8);
    check_case_end(tracks_seen - tracks_before, seeds_driven - seeds_before);
    case_label = "";
  endtask

  // the workload's figures

  task automatic run_workload();
    longint base;
    int tracks_before;
    int seeds_before;
    int first_accepted;
    int run_start;
    int best_start;
    int best_end;
    longint interval;
    longint largest;
    logic [31:0] dropped_layer;
    logic [31:0] dropped_full;
    logic [31:0] dropped_busy;
    real start_ns;

    scramble_idle = 1'b0;
    reset_both(150.0);
    configure_case();
    watchdog_arm(50000.0 + 2.0 * trig_period * (case_last_cycle + 400));
    base = trig_cycle + 8;
    tracks_before = tracks_seen;
    seeds_before = seeds_driven;
    first_accepted = accepted_seed.size();
    latency_high = 0;
    latency_wrong = 0;
    schedule_case(base);
    wait_trig_cycle(base);
    start_ns = $realtime;
    wait_trig_cycle(base + case_last_cycle + LATENCY + 8);
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    check_case_end(tracks_seen - tracks_before, seeds_driven - seeds_before);

    // the sustained part is the longest run of seeds offered at least every 96 cycles
    best_start = 0;
    best_end = 0;
    run_start = 0;
    for (int i = 1; i <= case_seed_cycle.size(); i++)
      if (i == case_seed_cycle.size() || case_seed_cycle[i] - case_seed_cycle[i - 1] > SEED_SPACING) begin
        if (i - 1 - run_start > best_end - best_start) begin
          best_start = run_start;
          best_end = i - 1;
        end
        run_start = i;
      end
    largest = 0;
    if (best_end - best_start >= 2) begin
      for (int i = first_accepted + 1; i < accepted_seed.size(); i++)
        if (accepted_seed[i - 1] - base >= case_seed_cycle[best_start] && accepted_seed[i] - base <= case_seed_cycle[best_end]) begin
          interval = accepted_seed[i] - accepted_seed[i - 1];
          if (interval > largest)
            largest = interval;
        end
      $display("sustained part: seeds %0d to %0d, case cycles %0d to %0d", best_start, best_end,
               case_seed_cycle[best_start], case_seed_cycle[best_end]);
    end
    if (largest == 0)
      report_error($sformatf("case %s has no sustained run of accepted seeds", case_name));
    $display("FIGURE seed_interval_cycles %0d", largest);
    if (largest != SEED_SPACING)
      report_error($sformatf("largest interval between accepted seeds is %0d cycles, not %0d", largest, SEED_SPACING));

    if (latency_wrong != 0)
      $display("FIGURE latency_cycles %0d", latency_wrong);
    else
      $display("FIGURE latency_cycles %0d", latency_high);
    if (latency_high == 0)
      report_error("no track to measure the latency on");

    read_register(DROP_LAYER, dropped_layer);
    read_register(DROP_FULL, dropped_full);
    read_register(DROP_BUSY, dropped_busy);
    $display("dropped hits: DROP_LAYER %0d, DROP_FULL %0d, DROP_BUSY %0d", dropped_layer, dropped_full, dropped_busy);
    $display("FIGURE dropped_hits %0d", dropped_layer + dropped_full + dropped_busy);
    scramble_idle = 1'b1;
  endtask

  // register access

  task automatic test_ahb();
    logic [11:0] address;
    logic [63:0] first_seed;
    logic [63:0] second_seed;
    longint base;
    longint accepted_cycle;
    logic [11:0] error_address [$];

    watchdog_arm(400000.0);
    reset_both(150.0);
    check_identity();
    counters_known = 1'b1;
    bus_noise = 1'b1;

    // reset values
    queue_clear();
    queue_read_all();
    bus_go();

    // idle and busy transfers between the others, back to back
    queue_clear();
    queue_operation(RAW, 1'b1, IDLE, CONTROL, 1'b1, WORD, 32'h0, OKAY, 1'b0, 32'h0);
    queue_operation(RAW, 1'b1, NONSEQ, 12'h008, 1'b0, WORD, 32'h0, OKAY, 1'b1, model_value[2]);
    queue_operation(RAW, 1'b1, BUSY, 12'h00c, 1'b1, WORD, 32'h0, OKAY, 1'b0, 32'h0);
    queue_operation(RAW, 1'b1, SEQ, 12'h00c, 1'b0, WORD, 32'h0, OKAY, 1'b1, model_value[3]);
    queue_operation(RAW, 1'b1, BUSY, 12'h010, 1'b0, WORD, 32'h0, OKAY, 1'b0, 32'h0);
    queue_operation(RAW, 1'b1, BUSY, 12'h010, 1'b1, WORD, 32'hffff_ffff, OKAY, 1'b0, 32'h0);
    queue_operation(RAW, 1'b1, SEQ, 12'h010, 1'b0, WORD, 32'h0, OKAY, 1'b1, model_value[4]);
    queue_operation(RAW, 1'b1, IDLE, 12'h000, 1'b1, WORD, 32'h0, OKAY, 1'b0, 32'h0);
    queue_operation(RAW, 1'b0, NONSEQ, CONTROL, 1'b1, WORD, 32'h0, OKAY, 1'b0, 32'h0);
    queue_operation(RAW, 1'b1, NONSEQ, CONTROL, 1'b0, WORD, 32'h0, OKAY, 1'b1, model_value[1]);
    queue_operation(RAW, 1'b0, NONSEQ, 12'h014, 1'b1, WORD, 32'h0, OKAY, 1'b0, 32'h0);
    queue_operation(RAW, 1'b1, NONSEQ, 12'h014, 1'b0, WORD, 32'h0, OKAY, 1'b1, model_value[5]);
    queue_operation(RAW, 1'b0, NONSEQ, 12'h014, 1'b0, WORD, 32'h0, OKAY, 1'b0, 32'h0);
    queue_operation(RAW, 1'b1, SEQ, 12'h014, 1'b1, WORD, 32'h0000_0123, OKAY, 1'b0, 32'h0);
    queue_operation(RAW, 1'b1, NONSEQ, 12'h014, 1'b0, WORD, 32'h0, OKAY, 1'b1, 32'h0000_0123);
    bus_go();
    model_write(12'h014, 32'h0000_0123);

    // writable bits
    for (int a = 0; a < 12'h100; a += 4) begin
      address = 12'(a);
      if (register_kind(address) != READ_WRITE)
        continue;
      queue_clear();
      queue_write(address, 32'hffff_ffff);
      queue_read(address);
      queue_write(address, 32'h0);
      queue_read(address);
      bus_go();
    end

    // every register its own value
    queue_clear();
    for (int a = 0; a < 12'h100; a += 4)
      if (register_kind(12'(a)) == READ_WRITE)
        queue_write(12'(a), $urandom);
    queue_read_all();
    bus_go();

    // error responses, each followed at once by a good access
    error_address = {12'h01c, 12'h020, 12'h03c, 12'h11c, 12'h120, 12'h13c, 12'h140, 12'h144, 12'h180,
                     12'h200, 12'h204, 12'h400, 12'h404, 12'h800, 12'h804, 12'hffc, 12'h005, 12'h006, 12'h007,
                     12'h042, 12'h061, 12'h083, 12'h101, 12'h116};
    for (int i = 0; i < error_address.size(); i++) begin
      queue_clear();
      queue_write(error_address[i], $urandom);
      queue_read(error_address[i]);
      queue_read(12'($urandom_range(1, 6) * 4));
      bus_go();
    end
    for (int size = 0; size < 8; size++) begin
      if (size == WORD)
        continue;
      queue_clear();
      queue_operation(RAW, 1'b1, NONSEQ, 12'h008, 1'b1, 3'(size), $urandom, ERROR, 1'b0, 32'h0);
      queue_operation(RAW, 1'b1, NONSEQ, 12'h008, 1'b0, 3'(size), 32'h0, ERROR, 1'b0, 32'h0);
      queue_operation(RAW, 1'b1, NONSEQ, 12'h104, 1'b1, 3'(size), 32'h0, ERROR, 1'b0, 32'h0);
      queue_read(12'h008);
      bus_go();
    end
    queue_clear();
    queue_write(12'h000, 32'h0);
    queue_read(12'h000);
    bus_go();

    // nothing changed on the way
    queue_clear();
    queue_read_all();
    bus_go();

    // counters, from a short piece of traffic with known counts
    queue_clear();
    for (int a = 0; a < 12'h100; a += 4)
      if (register_kind(12'(a)) == READ_WRITE)
        queue_write(12'(a), reset_value[a / 4]);
    bus_go();

    base = trig_cycle + 10;
    push_hit(base, make_hit(1'b1, 6'd63, 10'h0, 12'h0, 1'b0));
    for (int i = 1; i <= 3; i++)
      push_hit(base + i, make_hit(1'b0, 6'd0, 10'(100 + i), 12'h80, 1'b1));
    for (int i = 4; i <= 6; i++)
      push_hit(base + i, make_hit(1'b0, 6'd8, 10'd300, 12'h100, 1'b1));
    accepted_cycle = base + 20;
    first_seed = make_seed(1'b0, 12'd100, 16'h8000, 12'h0a1);
    second_seed = make_seed(1'b1, 12'd150, 16'h6000, 12'h0a2);
    push_seed(accepted_cycle, first_seed);
    push_seed(accepted_cycle + 1, make_seed(1'b0, 12'd90, 16'h1000, 12'h0a3));
    push_hit(accepted_cycle + 10, make_hit(1'b0, 6'd9, 10'd200, 12'h40, 1'b0));
    push_hit(accepted_cycle + 30, make_hit(1'b0, 6'd10, 10'd210, 12'h40, 1'b0));
    push_seed(accepted_cycle + 50, make_seed(1'b1, 12'd90, 16'h2000, 12'h0a4));
    push_seed(accepted_cycle + SEED_SPACING - 1, make_seed(1'b1, 12'd90, 16'h3000, 12'h0a5));
    push_seed(accepted_cycle + SEED_SPACING, second_seed);
    push_expect(accepted_cycle + LATENCY, empty_track(first_seed, 1'b1), EMPTY_TRACK_MASK);
    push_expect(accepted_cycle + SEED_SPACING + LATENCY, empty_track(second_seed, 1'b0), EMPTY_TRACK_MASK);
    wait_trig_cycle(accepted_cycle + SEED_SPACING + LATENCY + 4);

    model_value[DROP_LAYER[11:2]] = 3;
    model_value[DROP_FULL[11:2]] = 1;
    model_value[DROP_BUSY[11:2]] = 2;
    model_value[SEED_REJECT[11:2]] = 3;
    model_value[SEED_ACCEPT[11:2]] = 2;
    model_value[TRACKS[11:2]] = 2;
    model_value[ABANDONED[11:2]] = 0;
    queue_clear();
    for (int a = 12'h100; a < 12'h11c; a += 4)
      queue_read(12'(a));
    bus_go();

    // a write clears its own counter and no other
    for (int a = 12'h100; a < 12'h11c; a += 4) begin
      queue_clear();
      queue_write(12'(a), $urandom);
      for (int b = 12'h100; b < 12'h11c; b += 4)
        queue_read(12'(b));
      bus_go();
    end

    queue_clear();
    queue_read_all();
    bus_go();
    bus_noise = 1'b0;
    counters_known = 1'b0;
    $display("ahb: longest data phase %0d fab_clk cycles", bus_longest_wait);
  endtask

  // traffic around a trigger reset

  logic [63:0] probe_seed;

  // hits and seeds while trig_rst_n is low or in its release must leave no trace
  task automatic reset_traffic(input longint first, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (i % 3 == 0)
        push_hit(first + i, make_hit(1'($urandom_range(0, 1)), 6'd1, 10'($urandom), 12'($urandom), 1'b0));
      else
        push_hit(first + i, make_hit(1'b0, 6'd8, 10'd500, 12'h200, 1'b1));
      if (i % 4 == 0)
        push_seed(first + i, make_seed(1'b0, 12'd120, 16'h4000, 12'(12'h300 + i)));
    end
  endtask

  // a hit and a seed in the release's last cycle are ignored, those of the next cycle are taken
  task automatic probe_after_trig_reset();
    longint live;
    live = trig_live_cycle;
    if (trig_cycle >= live - 1)
      abort("bench: the release of trig_rst_n passed before its probe was scheduled");
    push_hit(live - 1, make_hit(1'b0, 6'd2, 10'd40, 12'h10, 1'b0));
    push_seed(live - 1, make_seed(1'b0, 12'd110, 16'h5000, 12'h7e0));
    probe_seed = make_seed(1'b0, 12'd100, 16'h8000, 12'h7e1);
    push_hit(live, make_hit(1'b0, 6'd3, 10'd44, 12'h10, 1'b0));
    push_seed(live, probe_seed);
    push_expect(live + LATENCY, empty_track(probe_seed, 1'b0), EMPTY_TRACK_MASK);
  endtask

  task automatic check_probe_counters();
    wait_trig_cycle(trig_live_cycle + LATENCY + 2);
    queue_clear();
    queue_check(DROP_LAYER, 1);
    queue_check(DROP_FULL, 0);
    queue_check(DROP_BUSY, 0);
    queue_check(SEED_REJECT, 0);
    queue_check(SEED_ACCEPT, 1);
    queue_check(TRACKS, 1);
    queue_check(ABANDONED, 0);
    queue_write(DROP_LAYER, 0);
    queue_write(SEED_ACCEPT, 0);
    queue_write(TRACKS, 0);
    bus_go();
  endtask

  // the first access once the fabric side sees the trigger reset end
  task automatic first_access_after_trig_reset();
    wait_fab_edges(trig_release_edges);
    queue_clear();
    queue_write(SLOPE, 32'h0000_0155);
    queue_read(SLOPE);
    queue_read(CONTROL);
    queue_write(SLOPE, 32'h0);
    bus_go();
  endtask

  function automatic longint middle_seed();
    if (case_track_cycle.size() == 0)
      return case_last_cycle / 2;
    return case_track_cycle[case_track_cycle.size() / 2] - LATENCY;
  endfunction

  task automatic test_trig_reset();
    longint base;
    longint reset_cycle;
    int result;
    logic [31:0] value;

    reset_both(150.0);
    configure_case();
    watchdog_arm(100000.0 + 2.0 * trig_period * (case_last_cycle + 400));
    base = trig_cycle + 8;
    schedule_case(base);
    reset_cycle = base + middle_seed() + 60;
    $display("trig_reset: case %s, trig_rst_n falls in case cycle %0d", case_name, reset_cycle - base);

    wait_trig_cycle(reset_cycle);
    #(trig_period * 0.2);
    trig_reset_assert();
    flush_stimulus();
    reset_traffic(trig_cycle + 1, 12);

    // while trig_rst_n is low every access ends with ERROR
    fork
      begin
        #(300.0);
        trig_reset_release();
        probe_after_trig_reset();
      end
      begin
        ahb_access(1'b0, CONTROL, 32'h0, result, value);
        if (result != ERROR && operation_taken_ns[0] < trig_rise_ns)
          report_error($sformatf("read of CONTROL while trig_rst_n is low gave %s", result_text(result)));
        ahb_access(1'b1, SLOPE, 32'h0000_0abc, result, value);
        if (result != ERROR && operation_taken_ns[0] < trig_rise_ns)
          report_error($sformatf("write to SLOPE while trig_rst_n is low gave %s", result_text(result)));
      end
    join
    model_reset();
    case_label = "";
    first_access_after_trig_reset();

    // the configuration is back at its reset values
    queue_clear();
    for (int a = 0; a < 12'h100; a += 4)
      if (register_kind(12'(a)) != UNMAPPED)
        queue_read(12'(a));
    bus_go();
    check_probe_counters();
    play_case(1'b0);
  endtask

  // reads during traffic, checked against the programmed values
  logic bus_traffic_stop = 1'b0;
  logic bus_traffic_changes = 1'b0;

  task automatic bus_traffic();
    logic [11:0] address;
    logic [31:0] value;
    int result;
    int trig_before;
    int fab_before;
    int kind;
    logic write;
    int last;

    while (!bus_traffic_stop) begin
      if ($urandom_range(0, 5) == 0)
        address = 12'($urandom_range(0, 1023) * 4 + $urandom_range(0, 3));
      else
        address = 12'($urandom_range(0, 70) * 4);
      kind = register_kind(address);
      write = kind == READ_WRITE && $urandom_range(0, 2) == 0;
      value = bus_traffic_changes ? $urandom : model_value[address[11:2]];
      trig_before = trig_resets;
      fab_before = fab_resets;
      queue_clear();
      if ($urandom_range(0, 3) == 0)
        queue_operation(RAW, 1'b0, NONSEQ, address, 1'b1, WORD, $urandom, EITHER, 1'b0, 32'h0);
      queue_operation(RAW, 1'b1, NONSEQ, address, write, WORD, value, EITHER, 1'b0, 32'h0);
      bus_go();
      last = operation_result.size() - 1;
      result = operation_result[last];
      if (trig_resets != trig_before || trig_rst_n !== 1'b1) begin
        if (result == OKAY && !write && (kind == READ_WRITE || kind == IDENTITY) && operation_data[last] !== model_value[address[11:2]])
          report_error($sformatf("read of %s across a trigger reset returned %08h with OKAY, expected %08h or ERROR",
                                 register_name(address), operation_data[last], model_value[address[11:2]]));
        break;
      end
      if (fab_resets != fab_before || result == LOST) begin
        if (fab_rst_n !== 1'b1)
          wait (fab_rst_n === 1'b1);
        wait_fab_edges(fab_release_edges);
        expect_register(CONTROL, model_value[CONTROL[11:2]]);
        continue;
      end
      if (result != expected_result(address, write, WORD))
        report_error($sformatf("access to %s during traffic (write %0d) gave %s", register_name(address), write, result_text(result)));
      else if (result == OKAY && write)
        model_write(address, value);
      else if (result == OKAY && (kind == READ_WRITE || kind == IDENTITY) && operation_data[last] !== model_value[address[11:2]])
        report_error($sformatf("read of %s during traffic returned %08h, expected %08h", register_name(address),
                               operation_data[last], model_value[address[11:2]]));
    end
  endtask

  task automatic test_fab_reset(input real width_ns);
    longint base;
    longint reset_cycle;

    reset_both(150.0);
    configure_case();
    watchdog_arm(100000.0 + 2.0 * trig_period * (case_last_cycle + 400));
    base = trig_cycle + 8;
    schedule_case(base);
    reset_cycle = base + middle_seed() + 30;
    bus_traffic_stop = 1'b0;
    bus_traffic_changes = 1'b0;
    fork
      bus_traffic();
      begin
        wait_trig_cycle(reset_cycle);
        wait (bus_active === 1'b1);
        #(0.05 + 0.1 * $urandom_range(0, 1500));
        $display("fab_reset: case %s, fab_rst_n low for %0.1f ns from case cycle %0d", case_name, width_ns, trig_cycle - base);
        fab_reset_assert();
        #(width_ns);
        fab_reset_release();
        wait_fab_edges(fab_release_edges);
        #(10.0 * fab_period);
        bus_traffic_stop = 1'b1;
      end
    join
    wait_trig_cycle(base + case_last_cycle + LATENCY + 8);
    check_case_end(case_track_cycle.size(), case_seed_cycle.size());
    case_label = "";
  endtask

  // random traffic that leaves the block in an arbitrary state

  task automatic schedule_random_traffic(input longint first, input int cycles);
    logic [5:0] layer;
    for (int i = 0; i < cycles; i++) begin
      if ($urandom_range(0, 2) == 0) begin
        if ($urandom_range(0, 30) == 0)
          layer = 6'd63;
        else if ($urandom_range(0, 7) == 0)
          layer = 6'($urandom);
        else
          layer = 6'(8 + $urandom_range(0, 7));
        push_hit(first + i, make_hit(1'($urandom_range(0, 1)), layer, 10'($urandom), 12'($urandom), 1'($urandom_range(0, 1))));
      end
      if ($urandom_range(0, 40) == 0)
        push_seed(first + i, {$urandom, $urandom});
    end
  endtask

  // a reset of the given sides at a random point of random traffic, then the first seed and access after it
  task automatic random_reset(input logic both);
    longint start;
    check_identity();
    start = trig_cycle;
    loose_tracks = 1'b1;
    schedule_random_traffic(trig_cycle + 4, 1200);
    bus_traffic_stop = 1'b0;
    bus_traffic_changes = 1'b1;
    fork
      bus_traffic();
      begin
        wait_trig_cycle(start + 300 + $urandom_range(0, 800));
        wait (bus_active === 1'b1);
        #(0.05 + 0.1 * $urandom_range(0, 1500));
        $display("min_reset: trig_rst_n%s low for %0.1f ns at %0.2f ns", both ? " and fab_rst_n" : "", RESET_MINIMUM_NS, $realtime);
        bus_traffic_stop = 1'b1;
        trig_reset_assert();
        if (both)
          fab_reset_assert();
        flush_stimulus();
        reset_traffic(trig_cycle + 1, 6);
        #(RESET_MINIMUM_NS);
        trig_reset_release();
        if (both)
          fab_reset_release();
        probe_after_trig_reset();
      end
    join
    model_reset();
    first_access_after_trig_reset();
    check_probe_counters();
  endtask

  task automatic test_min_reset();
    watchdog_arm(400000.0 + 6.0 * trig_period * (case_last_cycle + 400));
    reset_both(150.0);
    random_reset(1'b0);
    play_case(1'b0);
    test_fab_reset(RESET_MINIMUM_NS);
    random_reset(1'b1);
    play_case(1'b0);
  endtask

  // a reset of either side in every cycle of a write and of a read

  localparam logic [31:0] PRIOR_BEFORE = 32'h000a_0155;
  localparam logic [31:0] PRIOR_WRITTEN = 32'h0003_0222;
  localparam logic [31:0] PRIOR_AFTER = 32'h0005_0333;

  task automatic handshake_case(input logic trig_side, input logic write, input int offset, input int alignment);
    int result;
    int read_result;
    logic [31:0] value;
    real anchor;
    real delay;
    longint release_edges;
    logic reset_before_take;

    write_register(PRIOR, PRIOR_BEFORE);

    // start the access at one of the three phases that fab_clk takes against trig_clk
    while (1) begin
      @(posedge fab_clk);
      if (int'(($realtime - fab_phase) / fab_period + 0.5) % 3 == alignment)
        break;
    end
    #0.1;
    anchor = $realtime - 0.1 + fab_period;
    if (trig_side)
      delay = fab_period - 0.1 + offset * trig_period + 1.37 + 2.9 * alignment;
    else
      delay = fab_period - 0.1 + offset * fab_period + 3.73 + 4.1 * alignment;
    reset_before_take = delay < fab_period - 0.1;

    fork
      ahb_access(write, PRIOR, PRIOR_WRITTEN, result, value);
      begin
        #(delay);
        if (trig_side) begin
          trig_reset_assert();
          #(RESET_MINIMUM_NS);
          trig_reset_release();
          probe_after_trig_reset();
          release_edges = trig_release_edges;
        end else begin
          fab_reset_assert();
          #(RESET_MINIMUM_NS);
          fab_reset_release();
          release_edges = fab_release_edges;
        end
      end
    join
    if (operation_taken_ns[0] >= 0.0 && (operation_taken_ns[0] - anchor > 0.01 || anchor - operation_taken_ns[0] > 0.01))
      report_error("bench: access taken at an unexpected edge");

    if (trig_side) begin
      if (reset_before_take && result != ERROR)
        report_error($sformatf("access to PRIOR (write %0d) while trig_rst_n is low gave %s", write, result_text(result)));
      if (result == LOST)
        report_error("access lost without a fabric reset");
      if (!write && result == OKAY && value !== PRIOR_BEFORE)
        report_error($sformatf("read of PRIOR with trig_rst_n falling %0d trig_clk cycles after it was taken returned %08h with OKAY",
                               offset, value));
      model_reset();
      wait_fab_edges(release_edges);
      queue_clear();
      queue_read(PRIOR);
      queue_write(PRIOR, PRIOR_AFTER);
      queue_read(PRIOR);
      bus_go();
      check_probe_counters();
    end else begin
      wait_fab_edges(release_edges);
      ahb_access(1'b0, PRIOR, 32'h0, read_result, value);
      if (read_result != OKAY)
        report_error($sformatf("first read after fab_rst_n gave %s", result_text(read_result)));
      if (write && value !== PRIOR_BEFORE && value !== PRIOR_WRITTEN)
        report_error($sformatf("PRIOR reads %08h after fab_rst_n fell %0d fab_clk cycles into a write", value, offset));
      if (write && result == OKAY && value !== PRIOR_WRITTEN)
        report_error($sformatf("PRIOR reads %08h after a write that ended OKAY, fab_rst_n falling %0d fab_clk cycles after it was taken",
                               value, offset));
      if (!write && value !== PRIOR_BEFORE)
        report_error($sformatf("PRIOR reads %08h after fab_rst_n fell %0d fab_clk cycles into a read", value, offset));
      write_register(PRIOR, PRIOR_AFTER);
      repeat (12) @(posedge trig_clk);
      expect_register(PRIOR, PRIOR_AFTER);
    end
  endtask

  task automatic test_handshake_reset();
    int result;
    logic [31:0] value;
    int write_length;
    int read_length;
    int trig_offsets;
    int fab_offsets;

    watchdog_arm(2000000.0);
    reset_both(150.0);
    check_identity();
    ahb_access(1'b1, PRIOR, PRIOR_BEFORE, result, value);
    write_length = operation_wait[0];
    ahb_access(1'b0, PRIOR, 32'h0, result, value);
    read_length = operation_wait[0];
    fab_offsets = (write_length > read_length ? write_length : read_length) + 1;
    trig_offsets = int'(fab_offsets * fab_period / trig_period) + 1;
    $display("handshake_reset: write %0d, read %0d fab_clk cycles; trig_rst_n at %0d points, fab_rst_n at %0d",
             write_length, read_length, trig_offsets + 2, fab_offsets + 1);

    for (int alignment = 0; alignment < 3; alignment++)
      for (int write = 0; write < 2; write++) begin
        for (int offset = -1; offset <= trig_offsets; offset++)
          handshake_case(1'b1, 1'(write), offset, alignment);
        for (int offset = 0; offset <= fab_offsets; offset++)
          handshake_case(1'b0, 1'(write), offset, alignment);
      end
  endtask

  // counters against their clearing writes, with an increment in every trig_clk cycle

  localparam logic [5:0] UNMAPPED_LAYER = 6'd1;

  task automatic align_fab(input int alignment);
    while (1) begin
      @(posedge fab_clk);
      if (int'(($realtime - fab_phase) / fab_period + 0.5) % 3 == alignment)
        break;
    end
    #0.1;
  endtask

  // with fit disabled, every seed counts in SEED_REJECT and every hit of an unmapped layer in DROP_LAYER
  task automatic count_every_cycle(input longint first, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      push_hit(first + i, make_hit(1'($urandom_range(0, 1)), UNMAPPED_LAYER, 10'($urandom), 12'($urandom), 1'b0));
      push_seed(first + i, make_seed(1'($urandom_range(0, 1)), 12'($urandom), 16'($urandom), 12'($urandom)));
    end
  endtask

  // two accesses from the same phase of fab_clk against trig_clk reach the trigger side the same number of
  // cycles apart, so a read after a clearing write returns one less than the difference of two reads: the clear
  // wins over the increment of its own cycle, and a read returns the value before the increment of its cycle
  task automatic test_counter_order();
    logic [11:0] counter [2];
    longint first;
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] spacing [2];
    logic [31:0] cleared;

    watchdog_arm(200000.0);
    reset_both(150.0);
    check_identity();
    write_register(CONTROL, 32'h0000_0001);
    counter[0] = DROP_LAYER;
    counter[1] = SEED_REJECT;
    first = trig_cycle + 4;
    count_every_cycle(first, 3000);
    wait_trig_cycle(first + 20);

    for (int alignment = 0; alignment < 3; alignment++)
      for (int c = 0; c < 2; c++) begin
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          align_fab(alignment);
          queue_clear();
          queue_read(counter[c]);
          queue_read(counter[c]);
          bus_go();
          earlier = operation_data[0];
          later = operation_data[1];
          spacing[repeat_index] = later - earlier;
        end
        if (spacing[0] != spacing[1] || spacing[0] < 2 || spacing[0] > 100)
          report_error($sformatf("bench: back-to-back reads of %s at phase %0d are %0d and %0d increments apart",
                                 register_name(counter[c]), alignment, spacing[0], spacing[1]));
        align_fab(alignment);
        queue_clear();
        queue_write(counter[c], $urandom);
        queue_read(counter[c]);
        bus_go();
        cleared = operation_data[1];
        if (cleared != spacing[0] - 1)
          report_error($sformatf("%s reads %0d after a clearing write at phase %0d, expected %0d (%0d between two reads)",
                                 register_name(counter[c]), cleared, alignment, spacing[0] - 1, spacing[0]));
      end
    if (trig_cycle >= first + 3000)
      report_error("bench: the increments ended before the last access");
    wait_trig_cycle(first + 3000 + 8);
    write_register(CONTROL, 32'h0000_0003);
  endtask

  // DROP_LAYER and SEED_REJECT up to their limit, and cleared again
  task automatic expect_counts(input logic [31:0] dropped, input logic [31:0] rejected);
    queue_clear();
    queue_check(DROP_LAYER, dropped);
    queue_check(SEED_REJECT, rejected);
    queue_check(DROP_FULL, 0);
    queue_check(DROP_BUSY, 0);
    queue_check(SEED_ACCEPT, 0);
    queue_check(TRACKS, 0);
    queue_check(ABANDONED, 0);
    bus_go();
  endtask

  task automatic test_saturation();
    longint first;

    watchdog_arm(1500000.0);
    reset_both(150.0);
    check_identity();
    write_register(CONTROL, 32'h0000_0001);

    first = trig_cycle + 4;
    count_every_cycle(first, 65534);
    wait_trig_cycle(first + 65534 + 8);
    expect_counts(32'hfffe, 32'hfffe);

    first = trig_cycle + 4;
    count_every_cycle(first, 3);
    wait_trig_cycle(first + 3 + 8);
    expect_counts(32'hffff, 32'hffff);

    first = trig_cycle + 4;
    count_every_cycle(first, 300);
    wait_trig_cycle(first + 300 + 8);
    expect_counts(32'hffff, 32'hffff);

    // a write clears its own counter only
    write_register(DROP_LAYER, $urandom);
    first = trig_cycle + 4;
    for (int i = 0; i < 5; i++)
      push_hit(first + 2 * i, make_hit(1'b0, UNMAPPED_LAYER, 10'($urandom), 12'($urandom), 1'b0));
    wait_trig_cycle(first + 20);
    expect_counts(5, 32'hffff);
    write_register(SEED_REJECT, 32'h0);
    expect_counts(5, 0);
    write_register(CONTROL, 32'h0000_0003);
  endtask

  task automatic wait_until_ns(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // trig_rst_n and fab_rst_n overlapping in either order, each released first, with a write in flight when the
  // first falls and traffic on both sides
  task automatic overlap_case(input logic trig_first, input logic trig_released_first, input int write_length);
    real first_fall;
    real second_fall;
    real trig_fall;
    real fab_fall;
    int write_result;
    int result;
    logic [31:0] value;
    logic [31:0] window_value;
    string falling;
    string rising;

    check_identity();
    queue_clear();
    queue_write(12'h008, 32'h0155_0077);
    queue_write(PRIOR, 32'h0009_0010);
    queue_write(SLOPE, 32'h0000_0f00);
    bus_go();
    loose_tracks = 1'b1;
    schedule_random_traffic(trig_cycle + 4, 900);
    wait_trig_cycle(trig_cycle + 200 + $urandom_range(0, 500));
    window_value = $urandom;

    fork
      ahb_access(1'b1, 12'h008, window_value, write_result, value);
      begin
        wait (bus_active === 1'b1);
        @(negedge fab_clk);
        #(fab_period + 0.1 * $urandom_range(0, 10 * int'(fab_period) * write_length - 120));
        first_fall = $realtime;
        if (trig_first) begin
          trig_reset_assert();
          flush_stimulus();
          reset_traffic(trig_cycle + 1, 6);
        end else begin
          fab_reset_assert();
        end
        #(0.05 + 0.1 * $urandom_range(0, 950));
        second_fall = $realtime;
        if (trig_first) begin
          fab_reset_assert();
        end else begin
          trig_reset_assert();
          flush_stimulus();
          reset_traffic(trig_cycle + 1, 6);
        end
      end
    join
    trig_fall = trig_first ? first_fall : second_fall;
    fab_fall = trig_first ? second_fall : first_fall;
    falling = trig_first ? "trig_rst_n" : "fab_rst_n";
    rising = trig_released_first ? "trig_rst_n" : "fab_rst_n";
    $display("overlap_reset: %s falls first, %s is released first, %0.2f ns apart, write in flight gave %s", falling,
             rising, second_fall - first_fall, result_text(write_result));

    if (trig_released_first) begin
      wait_until_ns(trig_fall + RESET_MINIMUM_NS + 0.1 * $urandom_range(0, 600));
      trig_reset_release();
      probe_after_trig_reset();
      wait_until_ns(fab_fall + RESET_MINIMUM_NS);
      #(0.1 * $urandom_range(0, 1500));
      fab_reset_release();
    end else begin
      wait_until_ns(fab_fall + RESET_MINIMUM_NS + 0.1 * $urandom_range(0, 600));
      fab_reset_release();

      // the fabric side is back while the trigger side is still in reset
      wait_fab_edges(fab_release_edges);
      ahb_access(1'b0, CONTROL, 32'h0, result, value);
      if (result != ERROR)
        report_error($sformatf("read of CONTROL with fab_rst_n released and trig_rst_n low gave %s", result_text(result)));
      ahb_access(1'b1, 12'h008, window_value, result, value);
      if (result != ERROR)
        report_error($sformatf("write to WINDOW with fab_rst_n released and trig_rst_n low gave %s", result_text(result)));
      wait_until_ns(trig_fall + RESET_MINIMUM_NS);
      #(0.1 * $urandom_range(0, 300));
      trig_reset_release();
      probe_after_trig_reset();
    end

    // the write in flight is never done after the trigger reset
    model_reset();
    wait_fab_edges(fab_release_edges);
    first_access_after_trig_reset();
    queue_clear();
    for (int a = 0; a < 12'h100; a += 4)
      if (register_kind(12'(a)) != UNMAPPED)
        queue_read(12'(a));
    bus_go();
    check_probe_counters();
  endtask

  task automatic test_overlap_reset();
    int result;
    logic [31:0] value;
    int write_length;

    watchdog_arm(800000.0);
    reset_both(150.0);
    ahb_access(1'b1, PRIOR, 32'h0, result, value);
    write_length = operation_wait[0];
    for (int i = 0; i < 2; i++)
      for (int order = 0; order < 4; order++)
        overlap_case(1'(order / 2), 1'(order % 2), write_length);
  endtask

  // an access whose address phase is taken at the second fab_clk edge after fab_rst_n rises

  localparam logic [31:0] SLOPE_KNOWN = 32'h0000_07ad;
  localparam logic [31:0] SLOPE_WRITTEN = 32'h0000_0352;

  task automatic fab_first_access_case(input logic write, input real release_delay);
    real taken_edge;
    string access;

    access = write ? "write to SLOPE" : "read of SLOPE";
    $display("fab_first_access: %s, fab_rst_n released %0.1f ns after a fab_clk edge", access, release_delay);

    // the read of PRIOR leaves another value on hrdata, so stale read data cannot pass for SLOPE
    queue_clear();
    queue_write(SLOPE, SLOPE_KNOWN);
    queue_read(PRIOR);
    bus_go();

    @(posedge fab_clk);
    #(0.3 * fab_period);
    fab_reset_assert();
    #(RESET_MINIMUM_NS);
    @(posedge fab_clk);
    #(release_delay);
    fab_reset_release();

    // the bus drives from the next falling edge, so the rising edge after it takes the address phase
    @(posedge fab_clk);
    #0.1;
    taken_edge = $realtime - 0.1 + fab_period;
    queue_clear();
    if (write)
      queue_write(SLOPE, SLOPE_WRITTEN);
    else
      queue_check(SLOPE, SLOPE_KNOWN);
    bus_go();
    if (operation_taken_ns[0] - taken_edge > 0.01 || taken_edge - operation_taken_ns[0] > 0.01)
      report_error("bench: access taken at an unexpected edge");
    if (operation_result[0] == OKAY && operation_wait[0] < 2)
      report_error($sformatf("%s in the first cycle after fab_rst_n ended OKAY without a wait state", access));

    expect_register(SLOPE, write ? SLOPE_WRITTEN : SLOPE_KNOWN);
  endtask

  task automatic test_fab_first_access();
    real release_delay [$];

    watchdog_arm(100000.0);
    reset_both(150.0);

    // just after the edge as a synchronous release gives it, then at other phases
    release_delay = {0.4, 0.1 * fab_period, 0.5 * fab_period, 0.9 * fab_period};
    foreach (release_delay[i]) begin
      fab_first_access_case(1'b1, release_delay[i]);
      fab_first_access_case(1'b0, release_delay[i]);
    end
  endtask

  // test selection

  function automatic real phase_for(input string name);
    if (name == "trig_reset")
      return 3.7;
    if (name == "fab_reset")
      return 15.1;
    if (name == "min_reset")
      return 11.9;
    if (name == "handshake_reset")
      return 5.3;
    if (name == "counter_order")
      return 9.1;
    return 7.3;
  endfunction

  initial begin
    string list;
    string name;
    string traffic;
    string tests [$];
    int start;

    void'($value$plusargs("period_ns=%f", trig_period));
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("case=%s", traffic))
      traffic = "handover";
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start)
          tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    if (tests.size() == 0)
      abort("no test named");
    fab_phase = phase_for(tests[0]);

    for (int i = 0; i < 256; i++) begin
      ring_live[i] = 1'b0;
      ring_dropped[i] = 1'b0;
      ring_cycle[i] = -1;
      ring_tag[i] = '0;
    end
    for (int i = 0; i < 1024; i++)
      reset_value[i] = register_reset(12'(i * 4));
    model_reset();

    fork
      forever begin
        #(trig_period / 2.0);
        trig_clk = ~trig_clk;
      end
      begin
        #(fab_phase);
        forever begin
          fab_clk = 1'b1;
          #(fab_period / 2.0);
          fab_clk = 1'b0;
          #(fab_period / 2.0);
        end
      end
    join_none

    // both resets from time zero
    #(153.1);
    trig_reset_release();
    #(7.7);
    fab_reset_release();
    wait_fab_edges(fab_release_edges);
    wait_trig_cycle(trig_live_cycle);
    monitor_on = 1'b1;

    foreach (tests[i]) begin
      name = tests[i];
      $display("run %s, trig_clk %0.2f ns, fab_clk %0.2f ns from %0.2f ns", name, trig_period, fab_period, fab_phase);
      if (name == "trig_reset" || name == "fab_reset" || name == "min_reset")
        load_case(traffic);
      else if (name != "ahb" && name != "handshake_reset" && name != "counter_order" && name != "saturation"
               && name != "overlap_reset" && name != "fab_first_access")
        load_case(name);

      if (name == "ahb")
        test_ahb();
      else if (name == "trig_reset")
        test_trig_reset();
      else if (name == "fab_reset")
        test_fab_reset(150.0);
      else if (name == "min_reset")
        test_min_reset();
      else if (name == "handshake_reset")
        test_handshake_reset();
      else if (name == "counter_order")
        test_counter_order();
      else if (name == "saturation")
        test_saturation();
      else if (name == "overlap_reset")
        test_overlap_reset();
      else if (name == "fab_first_access")
        test_fab_first_access();
      else if (name == "workload")
        run_workload();
      else
        play_case(1'b1);

      // z_pred at its rounding boundary
      if (name == "exact_fit") begin
        load_case("rounding");
        play_case(1'b1);
      end
    end

    repeat (4) @(negedge trig_clk);
    if (expect_due.size() != 0)
      report_error($sformatf("%0d expected tracks never checked", expect_due.size()));
    $display("%0d tracks checked, %0d seeds sent, %0d errors", tracks_seen, seeds_driven, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
