module rda_regfile (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_en,

  input  logic             access_req,
  input  logic             access_abort,
  input  logic             access_write,
  input  logic [7:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_ack,
  output logic [31:0]      access_rdata,

  input  logic [1:0]       sub_idle,
  input  logic             bist_hold,
  input  logic             bist_done,

  input  logic [1:0]       ev_corr,
  input  logic [1:0]       ev_uncorr,
  input  logic [1:0]       ev_missing,
  input  logic [1:0][2:0]  ev_unexp,
  input  logic [1:0][1:0]  ev_proto,
  input  logic [1:0]       log_valid,
  input  logic [1:0][5:0]  log_slot,
  input  logic [1:0][2:0]  log_rank,
  input  logic [1:0][2:0]  log_bg,
  input  logic [1:0][3:0]  log_beat,
  input  logic [1:0][7:0]  log_syndrome,

  output logic [63:0]      lat_cfg0,
  output logic [63:0]      lat_cfg1,
  output logic [1:0]       ecc_en
);

  localparam logic [31:0] ID_VALUE = 32'h52444104;
  localparam logic [7:0] LAT_MIN = 8'd24;
  localparam logic [7:0] LAT_RESET = 8'd64;

  // access sequence
  logic              busy_q;
  logic              start;
  logic              held_q;
  logic              closed_q;
  logic              repeat_write;
  logic [2:0]        step_q;
  logic              ack_q;
  logic              write_q;
  logic [7:0]        addr_q;
  logic [7:0]        wdata_q;
  logic [23:0]       unused_wdata;
  logic [31:0]       rdata_q;

  // write strobes, valid in step 1
  logic              wr_ctrl_q;
  logic [1:0][7:0]   wr_lat_q;
  logic              lat_low_q;
  logic [1:0][4:0]   clr_count_q;
  logic [1:0]        clr_log_q;

  // register contents
  logic [1:0]        ctrl_q;
  logic [1:0][7:0][7:0] lat_q;
  logic [3:0]        status_q;
  logic [1:0][4:0][15:0] count_q;
  logic [1:0]        log_valid_q;
  logic [1:0][5:0]   log_slot_q;
  logic [1:0][2:0]   log_rank_q;
  logic [1:0][2:0]   log_bg_q;
  logic [1:0][3:0]   log_beat_q;
  logic [1:0][7:0]   log_syndrome_q;

  // event input stage
  logic [1:0][4:0][2:0] amount_q;
  logic [1:0]        log_in_valid_q;
  logic [1:0][5:0]   log_in_slot_q;
  logic [1:0][2:0]   log_in_rank_q;
  logic [1:0][2:0]   log_in_bg_q;
  logic [1:0][3:0]   log_in_beat_q;
  logic [1:0][7:0]   log_in_syndrome_q;

  // read path
  logic [7:0][31:0]  word;
  logic [7:0][31:0]  word_q;
  logic [31:0]       read_value;

  assign unused_wdata = access_wdata[31:8];
  assign start = port_en & access_req & ~access_abort & ~busy_q;

  // a write still requested when the core reset began is done again after it, because the
  // front end may have taken the acknowledge of the first try and withdrawn its request
  always_ff @(posedge clk) begin
    if (access_abort) begin
      held_q <= 1'b0;
    end else if (port_en) begin
      held_q <= busy_q & write_q;
    end
  end

  always_ff @(posedge clk) begin
    closed_q <= ~port_en;
  end

  assign repeat_write = port_en & closed_q & held_q & ~access_req & ~access_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      step_q <= '0;
      ack_q <= 1'b0;
    end else begin
      busy_q <= port_en & access_req;
      step_q <= {step_q[1:0], start | repeat_write} & {3{port_en}};
      ack_q <= port_en & access_req & (ack_q | step_q[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= access_write;
      addr_q <= access_addr;
      wdata_q <= access_wdata[7:0];
    end
  end

  // decode
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ctrl_q <= 1'b0;
      wr_lat_q <= '0;
      clr_count_q <= '0;
      clr_log_q <= '0;
      lat_low_q <= 1'b0;
    end else begin
      wr_ctrl_q <= step_q[0] & write_q & (addr_q == 8'h01);
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 8; r++) begin
          wr_lat_q[s][r] <= step_q[0] & write_q & (addr_q == 8'h10 + 8'(8 * s + r));
        end
        for (int k = 0; k < 5; k++) begin
          clr_count_q[s][k] <= step_q[0] & write_q & (addr_q == 8'h20 + 8'(8 * s + k));
        end
        clr_log_q[s] <= step_q[0] & write_q & (addr_q == 8'h30 + 8'(s));
      end
      lat_low_q <= wdata_q[7:0] < LAT_MIN;
    end
  end

  // control and latency
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= 2'b11;
    end else if (wr_ctrl_q) begin
      ctrl_q <= wdata_q[1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 8; r++) begin
        if (rst) begin
          lat_q[s][r] <= LAT_RESET;
        end else if (wr_lat_q[s][r]) begin
          lat_q[s][r] <= lat_low_q ? LAT_MIN : wdata_q[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_q <= '0;
    end else begin
      status_q <= {bist_done, bist_hold, sub_idle};
    end
  end

  // event input stage
  always_ff @(posedge clk) begin
    if (rst) begin
      amount_q <= '0;
      log_in_valid_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        amount_q[s][0] <= {2'b00, ev_corr[s]};
        amount_q[s][1] <= {2'b00, ev_uncorr[s]};
        amount_q[s][2] <= {2'b00, ev_missing[s]};
        amount_q[s][3] <= ev_unexp[s];
        amount_q[s][4] <= {1'b0, ev_proto[s]} + {2'b00, lat_low_q & (|wr_lat_q[s])};
      end
      log_in_valid_q <= log_valid;
    end
  end

  always_ff @(posedge clk) begin
    log_in_slot_q <= log_slot;
    log_in_rank_q <= log_rank;
    log_in_bg_q <= log_bg;
    log_in_beat_q <= log_beat;
    log_in_syndrome_q <= log_syndrome;
  end

  // saturating counters in four-bit groups
  // a registered flag marks each upper group as all ones, so no carry ripples through more than one group
  for (genvar s = 0; s < 2; s++) begin : g_sub
    for (genvar k = 0; k < 5; k++) begin : g_count
      logic [4:0]  low_sum;
      logic [3:1]  full_q;
      logic [3:1]  group_step;
      logic        saturate;
      logic [15:0] count_next;
      logic [3:1]  full_next;

      assign low_sum = {1'b0, count_q[s][k][3:0]} + {2'b00, amount_q[s][k]};
      assign group_step[1] = low_sum[4];
      assign group_step[2] = low_sum[4] & full_q[1];
      assign group_step[3] = low_sum[4] & full_q[1] & full_q[2];
      assign saturate = low_sum[4] & (&full_q);

      always_comb begin
        count_next[3:0] = low_sum[3:0];
        for (int g = 1; g < 4; g++) begin
          count_next[4 * g +: 4] = count_q[s][k][4 * g +: 4] + {3'b000, group_step[g]};
        end
        if (saturate) begin
          count_next = 16'hffff;
        end
        for (int g = 1; g < 4; g++) begin
          full_next[g] = &count_next[4 * g +: 4];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          count_q[s][k] <= '0;
          full_q <= '0;
        end else if (clr_count_q[s][k]) begin
          count_q[s][k] <= {13'd0, amount_q[s][k]};
          full_q <= '0;
        end else begin
          count_q[s][k] <= count_next;
          full_q <= full_next;
        end
      end
    end

    // error log, first uncorrectable transfer after a clear
    logic log_take;

    assign log_take = log_in_valid_q[s] & (~log_valid_q[s] | clr_log_q[s]);

    always_ff @(posedge clk) begin
      if (rst) begin
        log_valid_q[s] <= 1'b0;
      end else if (clr_log_q[s]) begin
        log_valid_q[s] <= log_in_valid_q[s];
      end else if (log_in_valid_q[s]) begin
        log_valid_q[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        log_slot_q[s] <= '0;
        log_rank_q[s] <= '0;
        log_bg_q[s] <= '0;
        log_beat_q[s] <= '0;
        log_syndrome_q[s] <= '0;
      end else if (log_take) begin
        log_slot_q[s] <= log_in_slot_q[s];
        log_rank_q[s] <= log_in_rank_q[s];
        log_bg_q[s] <= log_in_bg_q[s];
        log_beat_q[s] <= log_in_beat_q[s];
        log_syndrome_q[s] <= log_in_syndrome_q[s];
      end
    end
  end

  // read, first by word within each group of eight
  always_comb begin
    word = '0;

    case (addr_q[2:0])
      3'd0: word[0] = ID_VALUE;
      3'd1: word[0] = {30'd0, ctrl_q};
      3'd2: word[0] = {26'd0, log_valid_q, status_q};
      default: word[0] = '0;
    endcase

    word[2] = {24'd0, lat_q[0][addr_q[2:0]]};
    word[3] = {24'd0, lat_q[1][addr_q[2:0]]};

    for (int s = 0; s < 2; s++) begin
      if (addr_q[2:0] < 3'd5) begin
        word[4 + s] = {16'd0, count_q[s][addr_q[2:0]]};
      end
    end

    if (addr_q[2:1] == 2'b00) begin
      word[6][31] = log_valid_q[addr_q[0]];
      word[6][29:24] = log_slot_q[addr_q[0]];
      word[6][22:20] = log_rank_q[addr_q[0]];
      word[6][18:16] = log_bg_q[addr_q[0]];
      word[6][11:8] = log_beat_q[addr_q[0]];
      word[6][7:0] = log_syndrome_q[addr_q[0]];
    end
  end

  always_ff @(posedge clk) begin
    word_q <= word;
  end

  // then by group, an error log reading 0 while its valid bit is clear
  always_comb begin
    if (write_q || addr_q[7:6] != 2'b00 || (addr_q[5:3] == 3'd6 && !word_q[6][31])) begin
      read_value = '0;
    end else begin
      read_value = word_q[addr_q[5:3]];
    end
  end

  always_ff @(posedge clk) begin
    if (step_q[1]) begin
      rdata_q <= read_value;
    end
  end

  assign access_ack = ack_q;
  assign access_rdata = rdata_q;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      lat_cfg0[8 * r +: 8] = lat_q[0][r];
      lat_cfg1[8 * r +: 8] = lat_q[1][r];
    end
  end

  assign ecc_en = ctrl_q;

endmodule
