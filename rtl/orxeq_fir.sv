// Inverse FIR that filters the observation capture with the active taps.
module orxeq_fir #(
  parameter int MAC_LANES = 2   // 1 to 3
) (
  input  logic        clk_fast,
  input  logic        rst_fast,
  input  logic        div2_edge_next,
  input  logic        fir_load,
  input  logic        fir_start,
  input  logic        tap_wr,
  input  logic [4:0]  tap_wr_index,
  input  logic [27:0] tap_wr_data,
  input  logic        sw_tap_wr,
  input  logic [4:0]  sw_tap_index,
  input  logic [27:0] sw_tap_wdata,
  output logic [27:0] sw_tap_rdata,
  output logic        fir_busy,
  output logic        fir_reading,
  output logic        load_pending,
  output logic        frame_done,
  output logic        fir_rd_en,
  output logic [8:0]  fir_rd_addr,
  input  logic [63:0] fir_rd_data,
  output logic [31:0] eq_tdata,
  output logic        eq_tvalid,
  output logic        eq_tlast,
  input  logic        eq_tready
);

  localparam int TAPS        = 32;
  localparam int PHASES      = (TAPS + MAC_LANES - 1) / MAC_LANES;
  localparam int ACC_BITS    = 36;   // 32 products of up to 2^29, and the sign
  localparam int KEPT_BITS   = ACC_BITS - 12;
  localparam int SPLIT       = 16;   // low bits added in the merge stage
  localparam int FIFO_DEPTH  = 4;
  localparam int COUNT_BITS  = $clog2(FIFO_DEPTH + 1);
  localparam int FILL_SHIFTS = TAPS - 1;

  function automatic logic [15:0] saturate(input logic [KEPT_BITS-1:0] value);
    logic in_range;
    in_range = &value[KEPT_BITS-1:15] || ~|value[KEPT_BITS-1:15];
    if (in_range) begin
      return value[15:0];
    end
    return value[KEPT_BITS-1] ? 16'h8000 : 16'h7fff;
  endfunction

  logic frame_end;
  logic start_pass;
  logic copy_taps;
  logic start_output;
  logic filling;

  // TAP SETS
  logic [TAPS-1:0][27:0] shadow_taps;
  logic [TAPS-1:0][27:0] active_taps;

  // The solver writes only during an estimate, when register writes of taps
  // are rejected, so the two ports share one write path
  logic        write_tap;
  logic [4:0]  write_index;
  logic [27:0] write_data;

  assign write_tap   = tap_wr || sw_tap_wr;
  assign write_index = tap_wr ? tap_wr_index : sw_tap_index;
  assign write_data  = tap_wr ? tap_wr_data : sw_tap_wdata;

  always_ff @(posedge clk_fast) begin
    for (int index = 0; index < TAPS; index++) begin
      if (rst_fast) begin
        shadow_taps[index] <= '0;
      end else if (write_tap && write_index == 5'(index)) begin
        shadow_taps[index] <= write_data;
      end
    end
  end

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      active_taps <= '0;
    end else if (copy_taps) begin
      active_taps <= shadow_taps;
    end
  end

  always_comb begin
    sw_tap_rdata = '0;
    for (int index = 0; index < TAPS; index++) begin
      sw_tap_rdata = sw_tap_rdata | ({28{sw_tap_index == 5'(index)}} & active_taps[index]);
    end
  end

  // PASS CONTROL
  logic start_pending;
  logic start_request;
  logic load_request;

  assign frame_end     = eq_tvalid && eq_tready && eq_tlast;
  assign start_request = fir_start || start_pending;
  assign load_request  = fir_load || load_pending;
  assign start_pass    = start_request && (!fir_busy || frame_end);
  // A copy that waits for a frame boundary is taken from the registered frame
  // end, in the cycle after the frame's last handshake, so that eq_tready
  // reaches no tap register. The pass that starts at that boundary is still
  // filling its window then and uses no tap before the window is full.
  assign copy_taps     = (load_request && !fir_busy) || (load_pending && frame_done);

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      fir_busy      <= 1'b0;
      start_pending <= 1'b0;
      load_pending  <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      fir_busy      <= start_pass || (fir_busy && !frame_end);
      start_pending <= start_request && !start_pass;
      load_pending  <= load_request && !copy_taps;
      frame_done    <= frame_end;
    end
  end

  // CAPTURE READ
  logic        word_arriving;   // the macro output holds the word this cycle
  logic [63:0] read_word;
  logic        read_word_valid;
  logic        read_word_last;
  logic        last_address;
  logic        read_request;
  logic [1:0]  buffer_count;

  assign last_address = fir_rd_addr == 9'd511;
  assign read_request = fir_reading
                     && buffer_count == 2'd0
                     && !fir_rd_en
                     && !word_arriving
                     && !read_word_valid;

  // Enable and address change only on edges that are not clk_div2 edges, so
  // the macros see them stable for a full clk_fast cycle on either side
  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      fir_rd_en <= 1'b0;
    end else if (!div2_edge_next) begin
      fir_rd_en <= read_request;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      fir_rd_addr <= '0;
      fir_reading <= 1'b0;
    end else if (start_pass) begin
      fir_rd_addr <= '0;
      fir_reading <= 1'b1;
    end else if (word_arriving) begin
      fir_rd_addr <= fir_rd_addr + 9'd1;
      fir_reading <= !last_address;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      word_arriving   <= 1'b0;
      read_word_valid <= 1'b0;
      read_word_last  <= 1'b0;
    end else begin
      word_arriving   <= div2_edge_next && fir_rd_en;
      read_word_valid <= word_arriving;
      read_word_last  <= word_arriving && last_address;
    end
  end

  // Placed at the macro pins, with nothing but the capture's select mux ahead
  always_ff @(posedge clk_fast) begin
    read_word <= fir_rd_data;
  end

  // SAMPLE BUFFER
  logic [63:0] buffer_word;
  logic        buffer_last;
  logic [31:0] buffer_sample;
  logic        buffer_final;

  assign buffer_sample = buffer_count[0] ? buffer_word[63:32] : buffer_word[31:0];
  assign buffer_final  = buffer_last && buffer_count == 2'd1;

  always_ff @(posedge clk_fast) begin
    if (read_word_valid) begin
      buffer_word <= read_word;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      buffer_count <= 2'd0;
      buffer_last  <= 1'b0;
    end else if (read_word_valid) begin
      buffer_count <= 2'd2;
      buffer_last  <= read_word_last;
    end else if (start_output) begin
      buffer_count <= buffer_count - 2'd1;
    end
  end

  // WINDOW
  // A pass first shifts in zeros for the samples before y[0]
  logic [TAPS-1:0][31:0] window;
  logic [4:0]            fill_count;

  assign filling = fill_count != 5'd0;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      fill_count <= 5'd0;
    end else if (start_pass) begin
      fill_count <= 5'(FILL_SHIFTS);
    end else if (filling) begin
      fill_count <= fill_count - 5'd1;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (filling || start_output) begin
      window <= {window[TAPS-2:0], filling ? 32'd0 : buffer_sample};
    end
  end

  // MAC SCHEDULE
  logic [PHASES-1:0]     phase;          // one-hot, zero while idle
  logic                  final_output;   // the output issued is out[1023]
  logic                  last_phase;
  logic                  mac_free;
  logic [COUNT_BITS-1:0] outstanding;    // issued and not yet taken
  logic                  output_taken;

  assign last_phase   = phase[PHASES-1];
  assign mac_free     = phase[PHASES-2:0] == '0;
  assign output_taken = eq_tvalid && eq_tready;
  assign start_output = !filling
                     && buffer_count != 2'd0
                     && mac_free
                     && outstanding != COUNT_BITS'(FIFO_DEPTH);

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      phase        <= '0;
      final_output <= 1'b0;
    end else if (start_output) begin
      phase        <= PHASES'(1);
      final_output <= buffer_final;
    end else begin
      phase        <= phase << 1;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_BITS'(start_output) - COUNT_BITS'(output_taken);
    end
  end

  // OUTPUT TAGS
  // Stage 3 is the accumulator input, stage 6 the FIFO input
  logic [2:0] first_tag;
  logic [5:0] last_tag;
  logic [5:0] final_tag;

  always_ff @(posedge clk_fast) begin
    first_tag <= {first_tag[1:0], phase[0]};
    final_tag <= {final_tag[4:0], final_output};
  end

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      last_tag <= '0;
    end else begin
      last_tag <= {last_tag[4:0], last_phase};
    end
  end

  // LANES
  logic [MAC_LANES-1:0][1:0][ACC_BITS-1:0] lane_save;
  logic [MAC_LANES-1:0][1:0][ACC_BITS-1:0] lane_carry;

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    orxeq_fir_lane #(
      .FIRST_TAP(lane * PHASES),
      .PHASES   (PHASES),
      .ACC_BITS (ACC_BITS)
    ) u_lane (
      .clk_fast (clk_fast),
      .phase    (phase),
      .taps     (active_taps),
      .window   (window),
      .clear    (first_tag[2]),
      .sum_save (lane_save[lane]),
      .sum_carry(lane_carry[lane])
    );
  end

  // LANE MERGE
  // The lane sums are read in the cycle after their last product, before the
  // next output overwrites them. The low 16 bits are added here already, to
  // shorten the carry-propagate add that follows.
  logic [1:0][ACC_BITS-1:0]         merge_save;
  logic [1:0][ACC_BITS-1:0]         merge_carry;
  logic [ACC_BITS-1:0]              level_save;
  logic [1:0][SPLIT:0]              low_sum;
  logic [1:0][ACC_BITS-SPLIT-1:0]   high_save;
  logic [1:0][ACC_BITS-SPLIT-1:0]   high_carry;
  logic [1:0][SPLIT:12]             low_kept;   // carry out and bits kept after the shift

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      merge_save[part]  = ACC_BITS'(2048);
      merge_carry[part] = '0;
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        level_save        = merge_save[part] ^ merge_carry[part] ^ lane_save[lane][part];
        merge_carry[part] = ((merge_save[part] & merge_carry[part])
                          | (merge_save[part] & lane_save[lane][part])
                          | (merge_carry[part] & lane_save[lane][part])) << 1;
        merge_save[part]  = level_save;
        level_save        = merge_save[part] ^ merge_carry[part] ^ lane_carry[lane][part];
        merge_carry[part] = ((merge_save[part] & merge_carry[part])
                          | (merge_save[part] & lane_carry[lane][part])
                          | (merge_carry[part] & lane_carry[lane][part])) << 1;
        merge_save[part]  = level_save;
      end
      low_sum[part] = {1'b0, merge_save[part][SPLIT-1:0]} + {1'b0, merge_carry[part][SPLIT-1:0]};
    end
  end

  always_ff @(posedge clk_fast) begin
    for (int part = 0; part < 2; part++) begin
      high_save[part]  <= merge_save[part][ACC_BITS-1:SPLIT];
      high_carry[part] <= merge_carry[part][ACC_BITS-1:SPLIT];
      low_kept[part]   <= low_sum[part][SPLIT:12];
    end
  end

  // ROUNDING
  logic [1:0][KEPT_BITS-1:0] rounded;

  always_ff @(posedge clk_fast) begin
    for (int part = 0; part < 2; part++) begin
      rounded[part][KEPT_BITS-1:SPLIT-12] <= high_save[part]
                                           + high_carry[part]
                                           + (ACC_BITS-SPLIT)'(low_kept[part][SPLIT]);
      rounded[part][SPLIT-13:0]           <= low_kept[part][SPLIT-1:12];
    end
  end

  // OUTPUT FIFO
  orxeq_fir_fifo #(
    .WIDTH(33),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .clk_fast  (clk_fast),
    .rst_fast  (rst_fast),
    .push      (last_tag[5]),
    .push_data ({final_tag[5], saturate(rounded[1]), saturate(rounded[0])}),
    .head_valid(eq_tvalid),
    .head_data ({eq_tlast, eq_tdata}),
    .head_ready(eq_tready)
  );

endmodule
