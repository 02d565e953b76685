// Spectral estimator: forward FFTs, Welch sums, normalization and inverse transforms.
module orxeq_spectral (
  input  logic        clk_div2,
  input  logic        rst_div2,
  input  logic        est_run,
  input  logic [2:0]  segments,
  input  logic [1:0]  ref_full,
  input  logic [1:0]  obs_full,
  output logic        spec_rd_en,
  output logic        spec_rd_obs,
  output logic [8:0]  spec_rd_addr,
  input  logic [63:0] spec_rd_data,
  output logic        spec_busy,
  output logic [1:0]  lag_phase,
  input  logic        lag_rd,
  input  logic [4:0]  lag_index,
  output logic [31:0] lag_rdata,
  input  logic [1:0]  lag_ack,
  output logic [4:0]  sh_x,
  output logic [4:0]  sh_p
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_FULL,
    STAGE,
    WELCH,
    ACK_CROSS,
    ACK_AUTO,
    DONE
  } state_t;

  // Last count of each step. The next step starts in the cycle of the last write.
  // A Welch pass that is not the last hands over while its tail is still in the pipeline.
  localparam logic [9:0] STAGE_LAST      = 10'd133;
  localparam logic [9:0] HALF_RATE_LAST  = 10'd260;
  localparam logic [9:0] WELCH_LAST      = 10'd519;
  localparam logic [9:0] WELCH_OVERLAP   = 10'd511;

  localparam logic [1:0] BUTTERFLY = 2'd0;
  localparam logic [1:0] CROSS     = 2'd1;
  localparam logic [1:0] POWER     = 2'd2;

  function automatic logic [6:0] br7(input logic [6:0] v);
    for (int n = 0; n < 7; n++)
      br7[n] = v[6 - n];
  endfunction

  function automatic logic [4:0] least_shift(input logic [31:0] peak_bits);
    least_shift = 5'd0;
    for (int n = 15; n < 32; n++)
      if (peak_bits[n])
        least_shift = 5'(n - 14);
  endfunction

  function automatic logic [31:0] magnitude(input logic [31:0] v);
    magnitude = v[31] ? 32'(-v) : v;
  endfunction

  logic clear;

  assign clear = rst_div2 || !est_run;

  // SEQUENCER
  state_t     state;
  logic [9:0] count;
  logic [2:0] segment;
  logic       observed;   // observation transform of the segment
  logic [2:0] stage;
  logic       inverse;
  logic       autocorr;   // inverse transform of the power sums
  logic       busy;

  logic [2:0] segment_count;
  logic       last_segment;
  logic       half_rate;
  logic [9:0] stage_last;
  logic [9:0] welch_last;
  logic       next_ref_ready;
  logic       obs_ready;

  assign segment_count = (segments == 3'd0) ? 3'd1 : segments;
  assign last_segment = (segment == segment_count - 3'd1);
  assign half_rate = inverse && (stage == 3'd0);
  assign stage_last = half_rate ? HALF_RATE_LAST : STAGE_LAST;
  assign welch_last = last_segment ? WELCH_LAST : WELCH_OVERLAP;

  // Segments 3 and later reach into macro /1 of the capture pair.
  assign next_ref_ready = (segment < 3'd2) || ref_full[1];
  assign obs_ready = (segment < 3'd3) || obs_full[1];

  always_ff @(posedge clk_div2) begin
    if (clear) begin
      state <= IDLE;
      count <= 10'd0;
      segment <= 3'd0;
      observed <= 1'b0;
      stage <= 3'd0;
      inverse <= 1'b0;
      autocorr <= 1'b0;
      busy <= 1'b0;
    end else begin
      count <= count + 10'd1;
      case (state)
        IDLE: begin
          if (ref_full[0] && obs_full[0]) begin
            state <= STAGE;
            count <= 10'd0;
            segment <= 3'd0;
            observed <= 1'b0;
            stage <= 3'd0;
            inverse <= 1'b0;
            autocorr <= 1'b0;
            busy <= 1'b1;
          end
        end

        WAIT_FULL: begin
          if (observed ? obs_ready : (segment < 3'd3) || ref_full[1]) begin
            state <= STAGE;
            count <= 10'd0;
          end
        end

        STAGE: begin
          if (count == stage_last) begin
            count <= 10'd0;
            stage <= stage + 3'd1;
            if (stage != 3'd7) begin
              if (autocorr && stage == 3'd0)
                state <= ACK_CROSS;
            end else if (!inverse && !observed) begin
              observed <= 1'b1;
              if (!obs_ready)
                state <= WAIT_FULL;
            end else if (!inverse) begin
              state <= WELCH;
            end else if (!autocorr) begin
              autocorr <= 1'b1;
            end else begin
              state <= ACK_AUTO;
            end
          end
        end

        WELCH: begin
          if (count == welch_last) begin
            count <= 10'd0;
            observed <= 1'b0;
            if (last_segment) begin
              inverse <= 1'b1;
              state <= STAGE;
            end else begin
              segment <= segment + 3'd1;
              state <= next_ref_ready ? STAGE : WAIT_FULL;
            end
          end
        end

        ACK_CROSS: begin
          if (lag_ack == 2'd1) begin
            state <= STAGE;
            count <= 10'd0;
          end
        end

        ACK_AUTO: begin
          if (lag_phase == 2'd2 && lag_ack == 2'd2) begin
            state <= DONE;
            busy <= 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign spec_busy = busy;

  // LAG PHASE
  // Each phase is raised one cycle after the last write of its transform.
  always_ff @(posedge clk_div2) begin
    if (clear)
      lag_phase <= 2'd0;
    else if (state == STAGE && autocorr && stage == 3'd0 && count == 10'd0)
      lag_phase <= 2'd1;
    else if (state == ACK_CROSS && lag_ack == 2'd1)
      lag_phase <= 2'd0;
    else if (state == ACK_AUTO && lag_phase == 2'd0 && count == 10'd0)
      lag_phase <= 2'd2;
    else if (state == ACK_AUTO && lag_phase == 2'd2 && lag_ack == 2'd2)
      lag_phase <= 2'd0;
  end

  // READ ISSUE
  logic       stage_reading;
  logic       read_b;     // this read fetches the lower butterfly input
  logic [5:0] pair;
  logic [6:0] issue_index;
  logic [6:0] issue_k;
  logic       welch_issue;
  logic       copy_issue;

  assign stage_reading = (state == STAGE) && (count < (half_rate ? 10'd256 : 10'd128));
  assign read_b = !count[0];
  assign pair = count[6:1];
  assign issue_index = half_rate ? count[7:1] : count[6:0];
  assign issue_k = br7(issue_index) & ~(7'h7f >> stage);
  assign welch_issue = (state == WELCH) && (count < 10'd512) && !count[0];
  assign copy_issue = (state == STAGE) && !inverse && observed && (stage == 3'd0) && (count < 10'd128);

  logic       rd_capture, rd_bank0, rd_bank1, rd_xspec, rd_pspec;
  logic       rd_b;
  logic [8:0] rd_addr;
  logic       rd_obs;
  logic       aux_rd;     // bank1 read for the reference copy or the Welch pass
  logic [6:0] aux_addr;
  logic       copy_i;
  logic       ref_rd;
  logic [7:0] ref_addr;

  logic       issue_valid;   // butterfly token
  logic [6:0] issue_i;
  logic [6:0] issue_twiddle;
  logic       issue_half;
  logic       issue_bank;
  logic       issue_refspec;

  logic       welch_i;
  logic       welch_i_half;
  logic [7:0] welch_i_bin;

  always_ff @(posedge clk_div2) begin
    if (clear) begin
      rd_capture <= 1'b0;
      rd_bank0 <= 1'b0;
      rd_bank1 <= 1'b0;
      rd_xspec <= 1'b0;
      rd_pspec <= 1'b0;
      aux_rd <= 1'b0;
      copy_i <= 1'b0;
      ref_rd <= 1'b0;
      issue_valid <= 1'b0;
      welch_i <= 1'b0;
    end else begin
      rd_capture <= stage_reading && !inverse && (stage == 3'd0);
      rd_bank0 <= stage_reading && stage[0] == 1'b1;
      rd_bank1 <= stage_reading && stage != 3'd0 && stage[0] == 1'b0;
      rd_xspec <= stage_reading && half_rate && !autocorr;
      rd_pspec <= stage_reading && half_rate && autocorr;
      aux_rd <= copy_issue || (welch_issue && !count[1]);
      copy_i <= copy_issue;
      ref_rd <= welch_issue;
      issue_valid <= stage_reading && (read_b || !half_rate);
      welch_i <= welch_issue;
    end
  end

  always_ff @(posedge clk_div2) begin
    rd_b <= read_b;
    rd_obs <= observed;
    if (half_rate)
      rd_addr <= {1'b0, read_b, count[7:1]};
    else if (stage == 3'd0)
      rd_addr <= {segment, 6'd0} + {2'd0, read_b, pair};
    else
      rd_addr <= {2'd0, read_b, pair};
    aux_addr <= (state == WELCH) ? count[8:2] : count[6:0];
    ref_addr <= {count[1], br7(count[8:2])};
    issue_i <= issue_index;
    issue_twiddle <= issue_k;
    issue_half <= !half_rate && count[0];
    issue_bank <= stage[0];
    issue_refspec <= !inverse && !observed && (stage == 3'd7);
    welch_i_half <= count[1];
    welch_i_bin <= {count[1], br7(count[8:2])};
  end

  assign spec_rd_en = rd_capture;
  assign spec_rd_obs = rd_obs;
  assign spec_rd_addr = rd_addr;

  // SRAM READ DATA
  logic [63:0] bank0_rdata, bank1_rdata, xspec_rdata;
  logic [31:0] pspec_rdata, refspec_rdata;

  logic        data_capture, data_bank0, data_bank1, data_xspec, data_pspec;
  logic        data_b;
  logic        data_valid;
  logic [6:0]  data_i;
  logic [6:0]  data_twiddle;
  logic        data_half;
  logic        data_bank;
  logic        data_refspec;
  logic        copy_d;
  logic [6:0]  copy_d_addr;
  logic        welch_d;
  logic        welch_d_half;
  logic [7:0]  welch_d_bin;

  always_ff @(posedge clk_div2) begin
    if (clear) begin
      data_capture <= 1'b0;
      data_bank0 <= 1'b0;
      data_bank1 <= 1'b0;
      data_xspec <= 1'b0;
      data_pspec <= 1'b0;
      data_valid <= 1'b0;
      copy_d <= 1'b0;
      welch_d <= 1'b0;
    end else begin
      data_capture <= rd_capture;
      data_bank0 <= rd_bank0;
      data_bank1 <= rd_bank1;
      data_xspec <= rd_xspec;
      data_pspec <= rd_pspec;
      data_valid <= issue_valid;
      copy_d <= copy_i;
      welch_d <= welch_i;
    end
  end

  always_ff @(posedge clk_div2) begin
    data_b <= rd_b;
    data_i <= issue_i;
    data_twiddle <= issue_twiddle;
    data_half <= issue_half;
    data_bank <= issue_bank;
    data_refspec <= issue_refspec;
    copy_d_addr <= aux_addr;
    welch_d_half <= welch_i_half;
    welch_d_bin <= welch_i_bin;
  end

  // Inverse stage 0 scales each sum down by its normalization shift.
  logic signed [31:0] xspec_re_scaled, xspec_im_scaled;
  logic [31:0]        pspec_scaled;
  logic [63:0]        read_word;
  logic               read_any;

  assign xspec_re_scaled = $signed(xspec_rdata[31:0]) >>> sh_x;
  assign xspec_im_scaled = $signed(xspec_rdata[63:32]) >>> sh_x;
  assign pspec_scaled = pspec_rdata >> sh_p;
  assign read_any = data_capture || data_bank0 || data_bank1 || data_xspec || data_pspec;

  always_comb begin
    if (data_capture)
      read_word = spec_rd_data;
    else if (data_bank0)
      read_word = bank0_rdata;
    else if (data_bank1)
      read_word = bank1_rdata;
    else if (data_xspec)
      read_word = {32'd0, xspec_im_scaled[15:0], xspec_re_scaled[15:0]};
    else
      read_word = {48'd0, pspec_scaled[15:0]};
  end

  logic [31:0] lower_high;   // upper half of word 64 + m, for the second butterfly of the pair
  logic [63:0] upper_word;   // word m

  always_ff @(posedge clk_div2) begin
    if (read_any && data_b)
      lower_high <= read_word[63:32];
    if (read_any && !data_b)
      upper_word <= read_word;
  end

  // TWIDDLE
  logic [15:0] rom_c, rom_d;
  logic [15:0] twiddle_c, twiddle_d;
  logic        twiddle_zero;

  orxeq_twiddle u_twiddle (
    .k      (data_twiddle),
    .inverse(inverse),
    .c      (rom_c),
    .d      (rom_d)
  );

  // c[0] cannot hold 1.0, so k = 0 runs on the multipliers as w = -1 and the butterfly swaps its outputs.
  assign twiddle_zero = (data_twiddle == 7'd0);
  assign twiddle_c = twiddle_zero ? 16'h8000 : rom_c;
  assign twiddle_d = twiddle_zero ? 16'h0000 : rom_d;

  // WELCH OPERANDS
  logic [63:0] obs_word;

  always_ff @(posedge clk_div2) begin
    if (welch_d && !welch_d_half)
      obs_word <= bank1_rdata;
  end

  // ARITHMETIC PIPELINE
  // Tokens follow the multiplier stages 1 to 4. A Welch bin takes a cross slot and then a power slot.
  logic       p1_butterfly, p1_cross, p1_power;
  logic       p1_half;
  logic [7:0] p1_addr;
  logic       p1_bank;
  logic       p1_refspec;

  logic       p2_butterfly, p2_cross, p2_power;
  logic       p2_half;
  logic [7:0] p2_addr;
  logic       p2_bank;
  logic       p2_refspec;

  logic       p3_butterfly, p3_cross, p3_power;
  logic [7:0] p3_addr;
  logic       p3_bank;
  logic       p3_refspec;

  logic       p4_butterfly, p4_cross, p4_power;
  logic [7:0] p4_addr;
  logic       p4_bank;
  logic       p4_refspec;

  always_ff @(posedge clk_div2) begin
    if (clear) begin
      p1_butterfly <= 1'b0;
      p1_cross <= 1'b0;
      p1_power <= 1'b0;
      p2_butterfly <= 1'b0;
      p2_cross <= 1'b0;
      p2_power <= 1'b0;
      p3_butterfly <= 1'b0;
      p3_cross <= 1'b0;
      p3_power <= 1'b0;
      p4_butterfly <= 1'b0;
      p4_cross <= 1'b0;
      p4_power <= 1'b0;
    end else begin
      p1_butterfly <= data_valid;
      p1_cross <= welch_d;
      p1_power <= p1_cross;
      p2_butterfly <= p1_butterfly;
      p2_cross <= p1_cross;
      p2_power <= p1_power;
      p3_butterfly <= p2_butterfly;
      p3_cross <= p2_cross;
      p3_power <= p2_power;
      p4_butterfly <= p3_butterfly;
      p4_cross <= p3_cross;
      p4_power <= p3_power;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (data_valid) begin
      p1_half <= data_half;
      p1_addr <= {1'b0, data_i};
    end else if (welch_d) begin
      p1_half <= welch_d_half;
      p1_addr <= welch_d_bin;
    end
    p1_bank <= data_bank;
    p1_refspec <= data_refspec;
    p2_half <= p1_half;
    p2_addr <= p1_addr;
    p2_bank <= p1_bank;
    p2_refspec <= p1_refspec;
    p3_addr <= p2_addr;
    p3_bank <= p2_bank;
    p3_refspec <= p2_refspec;
    p4_addr <= p3_addr;
    p4_bank <= p3_bank;
    p4_refspec <= p3_refspec;
  end

  // The operands enter the butterfly in the cycle ahead of stage 1.
  logic [1:0]         operand_mode;
  logic [31:0]        butterfly_b;
  logic [31:0]        obs_bin;
  logic [31:0]        butterfly_x;
  logic signed [32:0] sum_re, sum_im;
  logic [63:0]        result;

  assign operand_mode = welch_d ? CROSS : (p1_cross ? POWER : BUTTERFLY);
  assign butterfly_b = data_half ? lower_high : read_word[31:0];
  assign butterfly_x = p2_half ? upper_word[63:32] : upper_word[31:0];

  always_comb begin
    if (welch_d)
      obs_bin = welch_d_half ? obs_word[63:32] : bank1_rdata[31:0];
    else
      obs_bin = p1_half ? obs_word[63:32] : obs_word[31:0];
  end

  orxeq_butterfly u_butterfly (
    .clk    (clk_div2),
    .mode   (operand_mode),
    .swap   (twiddle_zero),
    .b      (butterfly_b),
    .c      (twiddle_c),
    .d      (twiddle_d),
    .ref_bin(refspec_rdata),
    .obs_bin(obs_bin),
    .x      (butterfly_x),
    .sum_re (sum_re),
    .sum_im (sum_im),
    .y      (result)
  );

  // BUTTERFLY WRITE
  logic       write_valid;
  logic [6:0] write_addr;
  logic       write_bank;
  logic       write_refspec;

  always_ff @(posedge clk_div2) begin
    if (clear)
      write_valid <= 1'b0;
    else
      write_valid <= p4_butterfly;
  end

  always_ff @(posedge clk_div2) begin
    write_addr <= p4_addr[6:0];
    write_bank <= p4_bank;
    write_refspec <= p4_refspec;
  end

  // REFERENCE COPY
  // The reference transform leaves the upper bins in bank1, and they move to u_refspec during the next stage 0.
  logic        copy_write;
  logic [7:0]  copy_addr;
  logic [31:0] copy_data;

  always_ff @(posedge clk_div2) begin
    if (clear)
      copy_write <= 1'b0;
    else
      copy_write <= copy_d;
  end

  always_ff @(posedge clk_div2) begin
    copy_addr <= {1'b1, br7(copy_d_addr)};
    copy_data <= bank1_rdata[63:32];
  end

  // WELCH SUMS
  logic        first_segment;
  logic [31:0] cross_re, cross_im, power;
  logic [31:0] xspec_re_old, xspec_im_old, pspec_old;
  logic [63:0] xspec_new;
  logic [31:0] pspec_new;
  logic        xspec_a, xspec_b, pspec_a, pspec_b;
  logic [7:0]  xspec_a_addr, xspec_b_addr, pspec_a_addr, pspec_b_addr;

  always_ff @(posedge clk_div2) begin
    if (state == WELCH && count == 10'd0)
      first_segment <= (segment == 3'd0);
  end

  assign cross_re = 32'(sum_re >>> 3);
  assign cross_im = 32'(sum_im >>> 3);
  assign power = {1'b0, sum_re[32:2]};
  assign xspec_re_old = first_segment ? 32'd0 : xspec_rdata[31:0];
  assign xspec_im_old = first_segment ? 32'd0 : xspec_rdata[63:32];
  assign pspec_old = first_segment ? 32'd0 : pspec_rdata;

  always_ff @(posedge clk_div2) begin
    if (p4_cross)
      xspec_new <= {xspec_im_old + cross_im, xspec_re_old + cross_re};
    if (p4_power)
      pspec_new <= pspec_old + power;
  end

  always_ff @(posedge clk_div2) begin
    if (clear) begin
      xspec_a <= 1'b0;
      xspec_b <= 1'b0;
      pspec_a <= 1'b0;
      pspec_b <= 1'b0;
    end else begin
      xspec_a <= p4_cross;
      xspec_b <= xspec_a;
      pspec_a <= p4_power;
      pspec_b <= pspec_a;
    end
  end

  always_ff @(posedge clk_div2) begin
    xspec_a_addr <= p4_addr;
    xspec_b_addr <= xspec_a_addr;
    pspec_a_addr <= p4_addr;
    pspec_b_addr <= pspec_a_addr;
  end

  // NORMALIZATION
  logic [31:0] cross_peak_bits;   // OR of the final magnitudes, so its top bit is that of the peak
  logic [31:0] power_peak_bits;

  always_ff @(posedge clk_div2) begin
    if (state == WELCH && count == 10'd0) begin
      cross_peak_bits <= 32'd0;
      power_peak_bits <= 32'd0;
    end else begin
      if (xspec_a)
        cross_peak_bits <= cross_peak_bits | magnitude(xspec_new[31:0]) | magnitude(xspec_new[63:32]);
      if (pspec_a)
        power_peak_bits <= power_peak_bits | pspec_new;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      sh_x <= 5'd0;
      sh_p <= 5'd0;
    end else if (est_run && state == WELCH && count == WELCH_LAST && last_segment) begin
      sh_x <= least_shift(cross_peak_bits);
      sh_p <= least_shift(power_peak_bits);
    end
  end

  // SRAMS
  logic        bank0_write, bank1_write, refspec_stage_write;
  logic        bank0_ce, bank0_we;
  logic [6:0]  bank0_addr;
  logic        bank1_ce, bank1_we;
  logic [6:0]  bank1_addr;
  logic        refspec_ce, refspec_we;
  logic [7:0]  refspec_addr;
  logic [31:0] refspec_wdata;
  logic        xspec_ce;
  logic [7:0]  xspec_addr;
  logic        pspec_ce;
  logic [7:0]  pspec_addr;

  assign bank0_write = write_valid && !write_bank;
  assign bank1_write = write_valid && write_bank;
  assign refspec_stage_write = write_valid && write_refspec;

  assign bank0_ce = bank0_write || rd_bank0;
  assign bank0_we = bank0_write;
  assign bank0_addr = bank0_write ? write_addr : rd_addr[6:0];

  always_comb begin
    if (lag_phase != 2'd0) begin
      bank1_ce = lag_rd;
      bank1_we = 1'b0;
      bank1_addr = br7({2'd0, lag_index});
    end else begin
      bank1_ce = bank1_write || rd_bank1 || aux_rd;
      bank1_we = bank1_write;
      if (bank1_write)
        bank1_addr = write_addr;
      else if (rd_bank1)
        bank1_addr = rd_addr[6:0];
      else
        bank1_addr = aux_addr;
    end
  end

  assign refspec_ce = refspec_stage_write || copy_write || ref_rd;
  assign refspec_we = refspec_stage_write || copy_write;
  assign refspec_addr = refspec_stage_write ? {1'b0, br7(write_addr)} : (copy_write ? copy_addr : ref_addr);
  assign refspec_wdata = copy_write ? copy_data : result[31:0];

  assign xspec_ce = xspec_b || p3_cross || rd_xspec;
  assign xspec_addr = xspec_b ? xspec_b_addr : (p3_cross ? p3_addr : rd_addr[7:0]);
  assign pspec_ce = pspec_b || p3_power || rd_pspec;
  assign pspec_addr = pspec_b ? pspec_b_addr : (p3_power ? p3_addr : rd_addr[7:0]);

  orxeq_sram_128x64 u_fft_bank0 (
    .clk  (clk_div2),
    .ce   (bank0_ce),
    .we   (bank0_we),
    .addr (bank0_addr),
    .wdata(result),
    .rdata(bank0_rdata)
  );

  orxeq_sram_128x64 u_fft_bank1 (
    .clk  (clk_div2),
    .ce   (bank1_ce),
    .we   (bank1_we),
    .addr (bank1_addr),
    .wdata(result),
    .rdata(bank1_rdata)
  );

  orxeq_sram_256x64 u_xspec (
    .clk  (clk_div2),
    .ce   (xspec_ce),
    .we   (xspec_b),
    .addr (xspec_addr),
    .wdata(xspec_new),
    .rdata(xspec_rdata)
  );

  orxeq_sram_256x32 u_pspec (
    .clk  (clk_div2),
    .ce   (pspec_ce),
    .we   (pspec_b),
    .addr (pspec_addr),
    .wdata(pspec_new),
    .rdata(pspec_rdata)
  );

  orxeq_sram_256x32 u_refspec (
    .clk  (clk_div2),
    .ce   (refspec_ce),
    .we   (refspec_we),
    .addr (refspec_addr),
    .wdata(refspec_wdata),
    .rdata(refspec_rdata)
  );

  assign lag_rdata = bank1_rdata[31:0];

endmodule
