module rda_subchannel #(
  parameter int DEPTH = 64,
  parameter int SUB = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_en,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [319:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,

  input  logic         push,
  input  logic [5:0]   push_slot,
  input  logic [2:0]   push_rank,
  input  logic [2:0]   push_bg,
  input  logic [63:0]  lat_cfg,
  input  logic         ecc_en,

  input  logic         ret_ready,

  input  logic         bist_sel,
  input  logic         bist_wen,
  input  logic [6:0]   bist_waddr,
  input  logic         bist_ren,
  input  logic [6:0]   bist_raddr,
  input  logic [2:0]   bist_bg,
  input  logic         bist_winv,
  input  logic         bist_rinv,
  input  logic         bist_cmp,

  output logic         ret_valid,
  output logic [255:0] ret_data,
  output logic [5:0]   ret_slot,
  output logic         ret_last,
  output logic [1:0]   ret_status,

  output logic         credit,
  output logic         idle,
  output logic         ev_corr,
  output logic         ev_uncorr,
  output logic         ev_missing,
  output logic [2:0]   ev_unexp,
  output logic [1:0]   ev_proto,
  output logic         log_valid,
  output logic [5:0]   log_slot,
  output logic [2:0]   log_rank,
  output logic [2:0]   log_bg,
  output logic [3:0]   log_beat,
  output logic [7:0]   log_syndrome,
  output logic [4:0]   bist_fail
);

  localparam int QUEUE = 5;

  // intake to tracker
  logic             push_busy;
  logic [5:0]       push_index;

  // tracker to aligner
  logic             ann_valid;
  logic [2:0]       ann_offset;
  logic [1:0]       ann_phase;
  logic [5:0]       ann_slot;
  logic [5:0]       ann_index;
  logic             ann_busy;
  logic [3:0][2:0]  late_count;
  logic             tracker_empty;

  // aligner to buffer and release
  logic [4:0]       wen;
  logic [4:0][6:0]  waddr;
  logic [4:0][63:0] wdata;
  logic             write_valid;
  logic [5:0]       write_index;
  logic             write_half;
  logic             retire_valid;
  logic [5:0]       retire_index;
  logic [1:0]       retire_half;
  logic             fail_valid;
  logic [1:0]       ev_overlap;

  // release to buffer and queue
  logic [4:0]       ren;
  logic [4:0][6:0]  raddr;
  logic [4:0][63:0] rdata;
  logic             out_valid;
  logic [255:0]     out_data;
  logic [5:0]       out_slot;
  logic             out_last;
  logic [1:0]       out_status;
  logic             queue_pop;
  logic             queue_empty;
  logic             release_empty;
  logic             ev_busy;

  rda_arrival_tracker #(.DEPTH(DEPTH)) u_tracker (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_slot  (push_slot),
    .push_rank  (push_rank),
    .push_index (push_index),
    .push_busy  (push_busy),
    .lat_cfg    (lat_cfg),
    .ann_valid  (ann_valid),
    .ann_offset (ann_offset),
    .ann_phase  (ann_phase),
    .ann_slot   (ann_slot),
    .ann_index  (ann_index),
    .ann_busy   (ann_busy),
    .late_count (late_count),
    .empty      (tracker_empty)
  );

  rda_beat_aligner u_aligner (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .ann_valid        (ann_valid),
    .ann_offset       (ann_offset),
    .ann_phase        (ann_phase),
    .ann_slot         (ann_slot),
    .ann_index        (ann_index),
    .ann_busy         (ann_busy),
    .late_count       (late_count),
    .wen              (wen),
    .waddr            (waddr),
    .wdata            (wdata),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .write_half       (write_half),
    .retire_valid     (retire_valid),
    .retire_index     (retire_index),
    .retire_half      (retire_half),
    .fail_valid       (fail_valid),
    .ev_unexp         (ev_unexp),
    .ev_overlap       (ev_overlap)
  );

  rda_capture_buffer #(.SUB(SUB)) u_buffer (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (rdata),
    .bist_sel   (bist_sel),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_bg    (bist_bg),
    .bist_winv  (bist_winv),
    .bist_rinv  (bist_rinv),
    .bist_cmp   (bist_cmp),
    .bist_fail  (bist_fail)
  );

  rda_release #(.DEPTH(DEPTH), .QUEUE(QUEUE)) u_release (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (push),
    .push_slot    (push_slot),
    .push_rank    (push_rank),
    .push_bg      (push_bg),
    .push_busy    (push_busy),
    .push_index   (push_index),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_half   (write_half),
    .retire_valid (retire_valid),
    .retire_index (retire_index),
    .retire_half  (retire_half),
    .fail_valid   (fail_valid),
    .fail_index   (write_index),
    .ren          (ren),
    .raddr        (raddr),
    .rdata        (rdata),
    .ecc_en       (ecc_en),
    .queue_pop    (queue_pop),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_slot     (out_slot),
    .out_last     (out_last),
    .out_status   (out_status),
    .credit       (credit),
    .empty        (release_empty),
    .ev_busy      (ev_busy),
    .ev_corr      (ev_corr),
    .ev_uncorr    (ev_uncorr),
    .ev_missing   (ev_missing),
    .log_valid    (log_valid),
    .log_slot     (log_slot),
    .log_rank     (log_rank),
    .log_bg       (log_bg),
    .log_beat     (log_beat),
    .log_syndrome (log_syndrome)
  );

  rda_return_queue #(.QUEUE(QUEUE)) u_queue (
    .clk        (clk),
    .rst        (rst),
    .port_en    (port_en),
    .scan_en    (scan_en),
    .in_valid   (out_valid),
    .in_data    (out_data),
    .in_slot    (out_slot),
    .in_last    (out_last),
    .in_status  (out_status),
    .ret_ready  (ret_ready),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .ret_slot   (ret_slot),
    .ret_last   (ret_last),
    .ret_status (ret_status),
    .pop        (queue_pop),
    .empty      (queue_empty)
  );

  // protocol errors and idle
  assign ev_proto = {1'b0, ev_busy} + ev_overlap;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= tracker_empty & release_empty & queue_empty & ~push;
    end
  end

endmodule
