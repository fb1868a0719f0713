module rda_beat_aligner (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [319:0]    dfi_rddata,
  input  logic [3:0]      dfi_rddata_valid,

  input  logic            ann_valid,
  input  logic [2:0]      ann_offset,
  input  logic [1:0]      ann_phase,
  input  logic [5:0]      ann_slot,
  input  logic [5:0]      ann_index,
  input  logic            ann_busy,
  input  logic [3:0][2:0] late_count,

  output logic [4:0]      wen,
  output logic [4:0][6:0] waddr,
  output logic [4:0][63:0] wdata,

  output logic            write_valid,
  output logic [5:0]      write_index,
  output logic            write_half,
  output logic            retire_valid,
  output logic [5:0]      retire_index,
  output logic [1:0]      retire_half,
  output logic            fail_valid,
  output logic [2:0]      ev_unexp,
  output logic [1:0]      ev_overlap
);

  // schedule cell j holds the half-burst that starts in cycle now-1+j, so cell 0 is
  // rotated in the current cycle from the window of the last two DFI cycles
  localparam int CELLS = 4;

  // cover map: phase q is phase q%4 of cycle now-HISTORY+q/4, and unexpected phases and
  // overlaps are counted HISTORY cycles back (q 0..3). The late counts name bursts that
  // start in the next cycle, at q NOTICE_LOW and up.
  localparam int HISTORY = 4;
  localparam int MAP_LOW = 0;
  localparam int MAP_HIGH = 4 * HISTORY + 14;
  localparam int START_LOW = 0;
  localparam int START_HIGH = 4 * HISTORY + 7;
  localparam int WINDOW_LOW = 4 * HISTORY - 5;
  localparam int NOTICE_LOW = 4 * HISTORY;

  logic [319:0]      in_data_q;
  logic [3:0]        in_valid_q;
  logic [319:0]      prev_data_q;
  logic [3:0]        prev_valid_q;
  logic [3:0]        prev2_valid_q;
  logic [3:0]        history_valid_q [HISTORY-2];
  logic [4:0]        in_clk;
  logic [4:0]        prev_clk;
  logic [4:0]        aligned_clk;

  logic [CELLS-1:0]  cell_valid_q;
  logic [1:0]        cell_phase_q [CELLS];
  logic [5:0]        cell_slot_q [CELLS];
  logic [5:0]        cell_index_q [CELLS];
  logic              cell_half_q [CELLS];
  logic              cell_busy_q [CELLS];
  logic              cell_first_ok_q [CELLS];
  logic [CELLS-1:0]  cell_valid_next;
  logic [1:0]        cell_phase_next [CELLS];
  logic [5:0]        cell_slot_next [CELLS];
  logic [5:0]        cell_index_next [CELLS];
  logic              cell_half_next [CELLS];
  logic              cell_busy_next [CELLS];
  logic              cell_first_ok_next [CELLS];

  logic [2:0]        cover_q [MAP_LOW:MAP_HIGH];
  logic [2:0]        cover_shifted [MAP_LOW:MAP_HIGH];
  logic [2:0]        cover_next [MAP_LOW:MAP_HIGH];
  logic [MAP_HIGH:MAP_LOW] hit;
  logic              mark;
  logic [5:0]        cover_sum [MAP_LOW:MAP_HIGH];
  logic [3:0]        start_sum [START_LOW:START_HIGH];
  logic [2:0]        start_q [START_LOW:START_HIGH];
  logic [2:0]        start_next [START_LOW:START_HIGH];
  logic [1:0]        overlaps;
  logic [2:0]        overlap_phase [4];
  logic [2:0]        overlap_phase_q [4];
  logic [5:0]        overlap_total;
  logic [3:0]        overlap_carry_q;

  logic [4:0][1:0]   select_q;
  logic              chain_q;

  logic signed [3:0] offset;
  logic              late;
  logic              place;
  logic [1:0]        first_pos;
  logic [1:0]        second_pos;
  logic              first_collide;
  logic              second_collide;
  logic signed [6:0] start;

  logic [8:0]        window_valid;
  logic [2:0]        window_cover [9];
  logic [3:0]        phase;
  logic              body_ok;
  logic              before_ok;
  logic              after_ok;
  logic              half_ok;
  logic              same_burst;
  logic              write_now;
  logic [2:0]        unexpected;

  // input and window registers
  for (genvar g = 0; g < 5; g++) begin : g_lanes
    logic [63:0] aligned_q;

    rda_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (|dfi_rddata_valid),
      .test_enable (scan_en),
      .gated_clk   (in_clk[g])
    );

    rda_clock_gate u_prev_gate (
      .clk         (clk),
      .enable      (|in_valid_q),
      .test_enable (scan_en),
      .gated_clk   (prev_clk[g])
    );

    rda_clock_gate u_aligned_gate (
      .clk         (clk),
      .enable      (write_now),
      .test_enable (scan_en),
      .gated_clk   (aligned_clk[g])
    );

    for (genvar b = 0; b < 8; b++) begin : g_beat
      always_ff @(posedge in_clk[g]) begin
        in_data_q[40*b+8*g +: 8] <= dfi_rddata[40*b+8*g +: 8];
      end

      always_ff @(posedge prev_clk[g]) begin
        prev_data_q[40*b+8*g +: 8] <= in_data_q[40*b+8*g +: 8];
      end
    end

    // rotator: output beat b is beat b%2 of window phase select+b/2
    logic [7:0] window [8][2];

    for (genvar w = 0; w < 4; w++) begin : g_window
      for (genvar k = 0; k < 2; k++) begin : g_half
        assign window[w][k] = prev_data_q[80*w+40*k+8*g +: 8];
        assign window[w+4][k] = in_data_q[80*w+40*k+8*g +: 8];
      end
    end

    for (genvar b = 0; b < 8; b++) begin : g_rotate
      logic [7:0] rotated;

      always_comb begin
        case (select_q[g])
          2'd0: rotated = window[b/2][b%2];
          2'd1: rotated = window[b/2+1][b%2];
          2'd2: rotated = window[b/2+2][b%2];
          default: rotated = window[b/2+3][b%2];
        endcase
      end

      always_ff @(posedge aligned_clk[g]) begin
        aligned_q[8*b +: 8] <= rotated;
      end
    end

    assign wdata[g] = aligned_q;

    // select and write address, one copy per macro
    always_ff @(posedge clk) begin
      if (rst) begin
        wen[g] <= 1'b0;
      end else begin
        wen[g] <= write_now;
      end
    end

    always_ff @(posedge clk) begin
      select_q[g] <= cell_phase_q[1];
      waddr[g] <= {cell_slot_q[0], cell_half_q[0]};
    end
  end

  // valids, never gated
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= '0;
      prev_valid_q <= '0;
      prev2_valid_q <= '0;
      for (int h = 0; h < HISTORY - 2; h++) begin
        history_valid_q[h] <= '0;
      end
    end else begin
      in_valid_q <= dfi_rddata_valid;
      prev_valid_q <= in_valid_q;
      prev2_valid_q <= prev_valid_q;
      history_valid_q[0] <= prev2_valid_q;
      for (int h = 1; h < HISTORY - 2; h++) begin
        history_valid_q[h] <= history_valid_q[h-1];
      end
    end
  end

  // announcement placement
  assign offset = {ann_offset[2], ann_offset};
  assign late = (offset <= 4'sd0);
  assign place = ann_valid & ~late;
  assign first_pos = ann_offset[1:0];
  assign second_pos = ann_offset[1:0] + 2'd1;

  always_comb begin
    first_collide = 1'b0;
    second_collide = 1'b0;
    for (int j = 0; j < CELLS - 1; j++) begin
      if (first_pos == 2'(j)) begin
        first_collide = cell_valid_q[j+1];
      end
      if (second_pos == 2'(j)) begin
        second_collide = cell_valid_q[j+1];
      end
    end
  end

  // current half-burst check
  assign window_valid = {in_valid_q, prev_valid_q, prev2_valid_q[3]};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      window_cover[k] = cover_q[WINDOW_LOW+k];
    end
  end

  assign phase = {2'b00, cell_phase_q[0]};

  always_comb begin
    body_ok = 1'b1;
    for (int i = 0; i < 4; i++) begin
      body_ok = body_ok & window_valid[phase+4'(i+1)] & (window_cover[phase+4'(i+1)] == 3'd1);
    end
  end

  always_comb begin
    if (window_cover[phase] == 3'd0) begin
      before_ok = ~window_valid[phase];
    end else begin
      before_ok = (window_cover[phase] == 3'd1) & chain_q;
    end
  end

  assign after_ok = ~window_valid[phase+4'd5] | (window_cover[phase+4'd5] != 3'd0);
  assign half_ok = body_ok & (cell_half_q[0] ? (after_ok & cell_first_ok_q[0]) : before_ok);
  assign same_burst = cell_valid_q[1] & cell_half_q[1] & ~cell_half_q[0] & (cell_index_q[1] == cell_index_q[0]);
  assign write_now = cell_valid_q[0] & ~cell_busy_q[0];

  // schedule shift and insert
  always_comb begin
    for (int j = 0; j < CELLS; j++) begin
      if (j < CELLS - 1) begin
        cell_valid_next[j] = cell_valid_q[j+1];
        cell_phase_next[j] = cell_phase_q[j+1];
        cell_slot_next[j] = cell_slot_q[j+1];
        cell_index_next[j] = cell_index_q[j+1];
        cell_half_next[j] = cell_half_q[j+1];
        cell_busy_next[j] = cell_busy_q[j+1];
        cell_first_ok_next[j] = cell_first_ok_q[j+1];
      end else begin
        cell_valid_next[j] = 1'b0;
        cell_phase_next[j] = ann_phase;
        cell_slot_next[j] = ann_slot;
        cell_index_next[j] = ann_index;
        cell_half_next[j] = 1'b1;
        cell_busy_next[j] = ann_busy;
        cell_first_ok_next[j] = 1'b1;
      end
    end

    if (same_burst) begin
      cell_first_ok_next[0] = half_ok;
    end

    for (int j = 1; j < CELLS; j++) begin
      if (place & ~first_collide & (first_pos == 2'(j))) begin
        cell_valid_next[j] = 1'b1;
        cell_phase_next[j] = ann_phase;
        cell_slot_next[j] = ann_slot;
        cell_index_next[j] = ann_index;
        cell_half_next[j] = 1'b0;
        cell_busy_next[j] = ann_busy;
        cell_first_ok_next[j] = 1'b1;
      end
      if (place & ~second_collide & (second_pos == 2'(j))) begin
        cell_valid_next[j] = 1'b1;
        cell_phase_next[j] = ann_phase;
        cell_slot_next[j] = ann_slot;
        cell_index_next[j] = ann_index;
        cell_half_next[j] = 1'b1;
        cell_busy_next[j] = ann_busy;
        cell_first_ok_next[j] = ~first_collide;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_valid_q <= '0;
    end else begin
      cell_valid_q <= cell_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CELLS; j++) begin
      cell_phase_q[j] <= cell_phase_next[j];
      cell_slot_q[j] <= cell_slot_next[j];
      cell_index_q[j] <= cell_index_next[j];
      cell_half_q[j] <= cell_half_next[j];
      cell_busy_q[j] <= cell_busy_next[j];
      cell_first_ok_q[j] <= cell_first_ok_next[j];
    end
  end

  // Cover map: every due burst, placed or not, marks its eight phases and its start,
  // saturating at 7. A burst announced in time marks them at its announcement, and a
  // late one through the late counts in the cycle before its start, never at its
  // announcement.
  assign start = 7'sd4 * 7'(offset) + 7'(4 * HISTORY - 4) + 7'(ann_phase);
  assign mark = ann_valid & ~late;

  always_comb begin
    for (int q = MAP_LOW; q <= MAP_HIGH; q++) begin
      if (q + 4 <= MAP_HIGH) begin
        cover_shifted[q] = cover_q[q+4];
      end else begin
        cover_shifted[q] = 3'd0;
      end
      hit[q] = mark & (7'(q) - start >= 7'sd0) & (7'(q) - start <= 7'sd7);
      cover_sum[q] = 6'(cover_shifted[q]) + 6'(hit[q]);
      for (int v = 0; v < 4; v++) begin
        if ((q >= NOTICE_LOW + v) && (q <= NOTICE_LOW + v + 7)) begin
          cover_sum[q] = cover_sum[q] + 6'(late_count[v]);
        end
      end
      cover_next[q] = (cover_sum[q] > 6'd7) ? 3'd7 : cover_sum[q][2:0];
    end
  end

  always_comb begin
    for (int q = START_LOW; q <= START_HIGH; q++) begin
      start_sum[q] = 4'd0;
      if (q + 4 <= START_HIGH) begin
        start_sum[q] = 4'(start_q[q+4]);
      end
      if (mark & (7'(q) == start)) begin
        start_sum[q] = start_sum[q] + 4'd1;
      end
      for (int v = 0; v < 4; v++) begin
        if (q == NOTICE_LOW + v) begin
          start_sum[q] = start_sum[q] + 4'(late_count[v]);
        end
      end
      start_next[q] = (start_sum[q] > 4'd7) ? 3'd7 : start_sum[q][2:0];
    end
  end

  // Only an announcement two cycles ahead reaches the last phases of either map, and
  // at most one a cycle, so those counts are one bit wide.
  for (genvar q = MAP_LOW; q <= MAP_HIGH; q++) begin : g_cover
    localparam int WIDTH = (q > NOTICE_LOW + 10) ? 1 : 3;
    logic [WIDTH-1:0] count_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
      end else begin
        count_q <= cover_next[q][WIDTH-1:0];
      end
    end

    assign cover_q[q] = 3'(count_q);
  end

  for (genvar q = START_LOW; q <= START_HIGH; q++) begin : g_start
    localparam int WIDTH = (q > NOTICE_LOW + 3) ? 1 : 3;
    logic [WIDTH-1:0] count_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
      end else begin
        count_q <= start_next[q][WIDTH-1:0];
      end
    end

    assign start_q[q] = 3'(count_q);
  end

  // overlaps: a burst whose first phase is covered by a burst that started earlier,
  // or by an older one that started at the same phase. At most two are reported per
  // cycle and the rest a cycle later, to fit the protocol error event.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (cover_q[i] > start_q[i]) begin
        overlap_phase[i] = start_q[i];
      end else if (start_q[i] != 3'd0) begin
        overlap_phase[i] = start_q[i] - 3'd1;
      end else begin
        overlap_phase[i] = 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        overlap_phase_q[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        overlap_phase_q[i] <= overlap_phase[i];
      end
    end
  end

  always_comb begin
    overlap_total = {2'b00, overlap_carry_q};
    for (int i = 0; i < 4; i++) begin
      overlap_total = overlap_total + 6'(overlap_phase_q[i]);
    end
    if (overlap_total > 6'd2) begin
      overlaps = 2'd2;
    end else begin
      overlaps = overlap_total[1:0];
    end
  end

  // unexpected phases of the DFI cycle HISTORY cycles back
  always_comb begin
    unexpected = 3'd0;
    for (int i = 0; i < 4; i++) begin
      unexpected = unexpected + 3'(history_valid_q[HISTORY-3][i] & (cover_q[i] == 3'd0));
    end
  end

  // events to the release
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_q <= 1'b0;
      write_valid <= 1'b0;
      retire_valid <= 1'b0;
      fail_valid <= 1'b0;
      ev_unexp <= '0;
      ev_overlap <= '0;
      overlap_carry_q <= '0;
    end else begin
      chain_q <= cell_valid_q[0] & cell_half_q[0] & half_ok;
      write_valid <= write_now;
      retire_valid <= ann_valid & (late | ann_busy | first_collide | second_collide);
      fail_valid <= write_now & ~half_ok;
      ev_unexp <= unexpected;
      ev_overlap <= overlaps;
      if (overlap_total > 6'd17) begin
        overlap_carry_q <= 4'd15;
      end else begin
        overlap_carry_q <= 4'(overlap_total - 6'(overlaps));
      end
    end
  end

  // the last cell loads the announced fields in every cycle, so it also names the
  // burst of a retire event
  assign retire_index = cell_index_q[CELLS-1];

  always_ff @(posedge clk) begin
    write_index <= cell_index_q[0];
    write_half <= cell_half_q[0];
    if (late | ann_busy) begin
      retire_half <= 2'b11;
    end else begin
      retire_half <= {second_collide, first_collide};
    end
  end

endmodule
