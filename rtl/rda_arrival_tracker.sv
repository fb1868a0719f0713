module rda_arrival_tracker #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [5:0]  push_slot,
  input  logic [2:0]  push_rank,
  input  logic [5:0]  push_index,
  input  logic        push_busy,
  input  logic [63:0] lat_cfg,

  output logic        ann_valid,
  output logic [2:0]  ann_offset,
  output logic [1:0]  ann_phase,
  output logic [5:0]  ann_slot,
  output logic [5:0]  ann_index,
  output logic        ann_busy,
  output logic [3:0][2:0] late_count,
  output logic        empty
);

  // an entry is searched five cycles before its start cycle: compare, pick and field
  // select take one cycle each, so it is announced two cycles ahead of its start. The
  // aligner takes it one cycle ahead at the latest, so an entry ready for exactly one
  // cycle is picked first. One ready for longer is late already and waits with the rest.
  localparam logic [7:0] SEARCH_LEAD = 8'd5;

  logic [7:0]       now_q;

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] ready_q;
  logic [DEPTH-1:0] urgent_q;
  logic [DEPTH-1:0] late_q;
  logic [DEPTH-1:0] critical;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] critical_pick;
  logic [DEPTH-1:0] ready_pick;
  logic [DEPTH-1:0] pick_q;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] notice_q;
  logic [3:0][2:0]  notice_count;

  logic [7:0]       entry_search [DEPTH];
  logic [1:0]       entry_phase [DEPTH];
  logic [5:0]       entry_slot [DEPTH];
  logic             entry_busy [DEPTH];

  logic [7:0]       latency;
  logic [9:0]       due;
  logic [7:0]       search;
  logic [7:0]       pick_search;
  logic [1:0]       pick_phase;
  logic [5:0]       pick_slot;
  logic [5:0]       pick_index;
  logic             pick_busy;
  logic [7:0]       offset;
  logic [2:0]       offset_clipped;

  // time base
  always_ff @(posedge clk) begin
    if (rst) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 8'd1;
    end
  end

  // due phase of the new command; the entry keeps the cycle in which its search starts
  assign latency = lat_cfg[8*push_rank +: 8];
  assign due = {now_q, 2'b00} + {2'b00, latency};
  assign search = due[9:2] - SEARCH_LEAD;

  // entry storage, one entry per order fifo entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [7:0] search_q;
    logic [1:0] phase_q;
    logic [5:0] slot_q;
    logic       busy_q;

    assign load[i] = push & (push_index == 6'(i));

    rda_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      search_q <= search;
      phase_q <= due[1:0];
      slot_q <= push_slot;
      busy_q <= push_busy;
    end

    assign entry_search[i] = search_q;
    assign entry_phase[i] = phase_q;
    assign entry_slot[i] = slot_q;
    assign entry_busy[i] = busy_q;
  end

  // search stage 1: compare
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
      urgent_q <= '0;
      late_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        ready_q[i] <= valid_q[i] & ($signed(entry_search[i] - now_q) <= 0);
      end
      urgent_q <= ready_q & ~pick_q;
      late_q <= urgent_q & ~pick_q;
    end
  end

  // search stage 2: the lowest critical entry, else the lowest ready one
  assign critical = urgent_q & ~late_q & ~pick_q;
  assign ready = ready_q & ~pick_q;

  always_comb begin
    logic [DEPTH-1:0] span [7];
    span[0] = critical;
    for (int l = 0; l < 6; l++) begin
      span[l+1] = span[l];
      for (int i = 0; i < DEPTH; i++) begin
        if (i >= (1 << l)) begin
          span[l+1][i] = span[l][i] | span[l][i-(1<<l)];
        end
      end
    end
    critical_pick = span[0] & ~{span[6][DEPTH-2:0], 1'b0};
  end

  always_comb begin
    logic [DEPTH-1:0] span [7];
    span[0] = ready;
    for (int l = 0; l < 6; l++) begin
      span[l+1] = span[l];
      for (int i = 0; i < DEPTH; i++) begin
        if (i >= (1 << l)) begin
          span[l+1][i] = span[l][i] | span[l][i-(1<<l)];
        end
      end
    end
    ready_pick = span[0] & ~{span[6][DEPTH-2:0], 1'b0};
  end

  assign pick = (|critical) ? critical_pick : ready_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      pick_q <= '0;
    end else begin
      valid_q <= (valid_q & ~pick) | load;
      pick_q <= pick;
    end
  end

  // An entry that misses its critical pick is announced too late for the aligner, so
  // the entries of one start cycle that miss it are counted by phase and sent ahead,
  // in time for the check of every burst that they touch.
  always_ff @(posedge clk) begin
    if (rst) begin
      notice_q <= '0;
    end else begin
      notice_q <= critical & ~critical_pick;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_notice
    logic [63:0] member;
    logic [2:0]  quad [16];
    logic [4:0]  group [4];
    logic [6:0]  total;

    always_comb begin
      member = '0;
      for (int i = 0; i < DEPTH; i++) begin
        member[i] = notice_q[i] & (entry_phase[i] == 2'(v));
      end
    end

    for (genvar k = 0; k < 16; k++) begin : g_quad
      assign quad[k] = 3'(member[4*k]) + 3'(member[4*k+1]) + 3'(member[4*k+2]) + 3'(member[4*k+3]);
    end

    for (genvar k = 0; k < 4; k++) begin : g_group
      assign group[k] = 5'(quad[4*k]) + 5'(quad[4*k+1]) + 5'(quad[4*k+2]) + 5'(quad[4*k+3]);
    end

    assign total = 7'(group[0]) + 7'(group[1]) + 7'(group[2]) + 7'(group[3]);
    assign notice_count[v] = (total > 7'd7) ? 3'd7 : total[2:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_count <= '0;
    end else begin
      late_count <= notice_count;
    end
  end

  // search stage 3: field select
  always_comb begin
    pick_search = '0;
    pick_phase = '0;
    pick_slot = '0;
    pick_index = '0;
    pick_busy = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_search = pick_search | (entry_search[i] & {8{pick_q[i]}});
      pick_phase = pick_phase | (entry_phase[i] & {2{pick_q[i]}});
      pick_slot = pick_slot | (entry_slot[i] & {6{pick_q[i]}});
      pick_index = pick_index | (6'(i) & {6{pick_q[i]}});
      pick_busy = pick_busy | (entry_busy[i] & pick_q[i]);
    end
  end

  // start cycle relative to the cycle of the announcement, clipped to -4..2
  assign offset = pick_search + (SEARCH_LEAD - 8'd1) - now_q;

  always_comb begin
    if (~offset[7] & (offset > 8'd2)) begin
      offset_clipped = 3'd2;
    end else if (offset[7] & (offset < 8'hfc)) begin
      offset_clipped = 3'b100;
    end else begin
      offset_clipped = offset[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ann_valid <= 1'b0;
    end else begin
      ann_valid <= |pick_q;
    end
  end

  always_ff @(posedge clk) begin
    ann_offset <= offset_clipped;
    ann_phase <= pick_phase;
    ann_slot <= pick_slot;
    ann_index <= pick_index;
    ann_busy <= pick_busy;
  end

  assign empty = ~(|valid_q) & ~(|pick_q) & ~ann_valid;

endmodule
