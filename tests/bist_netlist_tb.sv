`timescale 1ns/100fs

module bist_netlist_tb;

  localparam realtime REG_CLK_PERIOD = 5.0;
  localparam realtime TCK_HALF = 10.0;
  localparam int RST_MIN_CYCLES = 8;
  localparam realtime REG_RST_MIN = 4 * REG_CLK_PERIOD;
  localparam realtime TRST_MIN = 20.0;
  localparam int MACROS = 10;
  localparam int MARCH_CYCLES = 7 * 1280;

  localparam bit [3:0] IR_CAPTURE = 4'b0001;
  localparam bit [3:0] IR_BIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1001;
  localparam bit [31:0] IDCODE_VALUE = 32'h0DA50001;

  realtime clk_period = 0.9372;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  wire        cmd_ready;
  wire        tdo;
  wire        tdo_en;

  rda dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .tck(tck),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .trst_n(trst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .dfi0_rddata('0),
    .dfi0_rddata_valid('0),
    .dfi1_rddata('0),
    .dfi1_rddata_valid('0),
    .cmd_valid(1'b0),
    .cmd_slot('0),
    .cmd_rank('0),
    .cmd_bg('0),
    .cmd_sub(1'b0),
    .cmd_ready(cmd_ready),
    .ret0_ready(1'b1),
    .ret1_ready(1'b1),
    .ret0_valid(),
    .ret0_data(),
    .ret0_slot(),
    .ret0_last(),
    .ret0_status(),
    .ret1_valid(),
    .ret1_data(),
    .ret1_slot(),
    .ret1_last(),
    .ret1_status(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  // clk and reg_clk run from time 0, tck only while the tap is driven
  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  string errors [$];

  task automatic error(input string message);
    $display("bist-netlist: error: %s", message);
    errors.push_back(message);
  endtask

  // output delay after the clock edge, to tell a zero-delay run from an annotated one
  realtime clk_rise = -1.0;
  realtime tck_fall = -1.0;
  realtime latest_output_delay = 0.0;
  int output_changes = 0;

  always @(posedge clk) clk_rise = $realtime;

  always @(cmd_ready) begin
    if ((clk_rise >= 0.0) && !$isunknown(cmd_ready)) begin
      output_changes++;
      if ($realtime - clk_rise > latest_output_delay) latest_output_delay = $realtime - clk_rise;
    end
  end

  always @(tdo or tdo_en) begin
    if ((tck_fall >= 0.0) && !$isunknown({tdo, tdo_en})) begin
      output_changes++;
      if ($realtime - tck_fall > latest_output_delay) latest_output_delay = $realtime - tck_fall;
    end
  end

  // longest stretch of cmd_ready low once the core is out of reset
  bit   ready_watch = 0;
  int   ready_low_run = 0;
  int   ready_low_longest = 0;
  int   ready_unknown = 0;

  always @(posedge clk) begin
    if (ready_watch) begin
      if ($isunknown(cmd_ready)) begin
        ready_unknown++;
      end else if (cmd_ready === 1'b0) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest) ready_low_longest = ready_low_run;
      end else begin
        ready_low_run = 0;
      end
    end
  end

  // Activity for the power session: every net of the netlist from the cmd_ready fall that starts the
  // BIST to its return. The dump is switched off there, and its tail is cut off before it is read.
  initial begin
    string dump_file;
    if ($value$plusargs("vcd=%s", dump_file)) begin
      wait (ready_watch);
      @(negedge cmd_ready);
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      @(posedge cmd_ready);
      $display("bist-netlist: activity dumped for %0d clk cycles", ready_low_longest);
      $dumpoff;
    end
  end

  // tap: tms and tdi change on the falling edge, tdo is read just ahead of the rising edge
  task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    #(TCK_HALF);
    data_out = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
    tck_fall = $realtime;
  endtask

  // from run-test/idle through one scan back to run-test/idle
  task automatic tap_scan(input bit is_ir, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = 'x;
    tap_step(1, 0, unused);
    if (is_ir) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_ir(input bit [3:0] code);
    logic [63:0] captured;
    tap_scan(1, 4, {60'd0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      error($sformatf("IR scan for %b captured %b, expected %b", code, captured[3:0], IR_CAPTURE));
    end
  endtask

  task automatic read_status(output logic [12:0] status);
    logic [63:0] value;
    tap_scan(0, 13, '0, value);
    status = value[12:0];
  endtask

  function automatic string macro_name(input int m);
    return $sformatf("u_sub%0d.u_buffer.g_macro[%0d].u_sram.u_macro", m / 5, m % 5);
  endfunction

  initial begin
    int limit_us;
    int polls;
    int failed;
    logic unused;
    logic [63:0] value;
    logic [12:0] status;
    realtime start_time;
    realtime done_time;

    if (!$value$plusargs("limit_us=%d", limit_us)) begin
      limit_us = 40;
    end
    fork
      begin
        #(limit_us * 1000.0);
        $display("FAIL bist-netlist: not finished after %0d us of simulated time", limit_us);
        $fatal(1, "bist-netlist failed");
      end
    join_none
    $display("bist-netlist: clk %.1f ps, reg_clk %.1f ns, tck %.1f ns, test_mode 0, scan_en 0",
      clk_period * 1000.0, REG_CLK_PERIOD, 2 * TCK_HALF);

    // power-up: the three resets fall together and rise after their minimum length, tck stopped
    #(0.05);
    trst_n = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      #(TRST_MIN) trst_n = 1'b1;
      #(RST_MIN_CYCLES * clk_period) rst_n = 1'b1;
      #(REG_RST_MIN) reg_rst_n = 1'b1;
    join
    repeat (8) @(posedge clk);
    if (cmd_ready !== 1'b1) begin
      error($sformatf("cmd_ready is %b 8 cycles after the resets", cmd_ready));
    end
    if ((tdo !== 1'b0) || (tdo_en !== 1'b0)) begin
      error($sformatf("tdo %b and tdo_en %b after trst_n, expected 0", tdo, tdo_en));
    end
    ready_watch = 1;
    @(negedge clk);

    // test-logic-reset to run-test/idle, then IDCODE as the first instruction
    tap_step(0, 0, unused);
    tap_scan(0, 32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      error($sformatf("IDCODE reads 0x%08x after trst_n, expected 0x%08x", value[31:0], IDCODE_VALUE));
    end
    $display("bist-netlist: IDCODE 0x%08x", value[31:0]);

    // start as the tester does it: BIST_CTRL gets 0, then 1
    tap_ir(IR_BIST_CTRL);
    tap_scan(0, 1, 64'd0, value);
    if (value[0] !== 1'b0) begin
      error($sformatf("BIST_CTRL captures %b before the start", value[0]));
    end
    tap_scan(0, 1, 64'd1, value);
    start_time = $realtime;
    $display("bist-netlist: BIST_CTRL.start loaded at %.3f us", start_time / 1000.0);

    // BIST_STATUS until done, then once more for the fail bits
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if ($isunknown(status[2:0])) begin
        error($sformatf("BIST_STATUS 0x%04x has unknown state bits", status));
        break;
      end
    end while (status[2] !== 1'b1);
    done_time = $realtime;
    read_status(status);
    $display("bist-netlist: done seen after %0d status reads, %.3f us after the start", polls, (done_time - start_time) / 1000.0);
    $display("bist-netlist: BIST_STATUS 0b%b (fail[9:0], done, active, waiting)", status);
    if (status[2:0] !== 3'b100) begin
      error($sformatf("BIST_STATUS state bits %b after done, expected done alone", status[2:0]));
    end

    // cmd_ready must be back, after at least the march's own cycles
    repeat (8) @(posedge clk);
    if (cmd_ready !== 1'b1) begin
      error($sformatf("cmd_ready is %b after done", cmd_ready));
    end
    $display("bist-netlist: cmd_ready low for %0d clk cycles (the march alone takes %0d)", ready_low_longest, MARCH_CYCLES);
    if (ready_low_longest < MARCH_CYCLES) begin
      error($sformatf("cmd_ready low for %0d cycles, fewer than the %0d of the march", ready_low_longest, MARCH_CYCLES));
    end
    if (ready_unknown != 0) begin
      error($sformatf("cmd_ready unknown at %0d edges", ready_unknown));
    end

    if (output_changes == 0) begin
      error("no output change was timed against its clock");
    end else if (latest_output_delay == 0.0) begin
      $display("bist-netlist: zero-delay run, all %0d changes of cmd_ready, tdo and tdo_en at their clock edge, so no corner applies",
        output_changes);
    end else begin
      $display("bist-netlist: timed run, outputs up to %.1f ps after their clock edge", latest_output_delay * 1000.0);
    end

    // one line per macro, fail bit m = 5s + j
    failed = 0;
    for (int m = 0; m < MACROS; m++) begin
      logic bit_value;
      bit_value = status[3 + m];
      $display("bist-netlist: macro %0d %s %s", m, macro_name(m),
        $isunknown(bit_value) ? "unknown" : (bit_value ? "fail" : "pass"));
      if (bit_value !== 1'b0) failed++;
    end
    $display("bist-netlist: simulated time %.3f us", $realtime / 1000.0);

    if (errors.size() != 0) begin
      $display("FAIL bist-netlist: %s", errors[0]);
      $fatal(1, "bist-netlist failed");
    end
    if (failed != 0) begin
      $display("FAIL bist-netlist: %0d of %0d macros failed", failed, MACROS);
      $fatal(1, "bist-netlist failed");
    end
    $display("PASS bist-netlist: all %0d macros pass March C- with 7 backgrounds", MACROS);
    $finish;
  end

endmodule
