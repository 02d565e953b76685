// Capture of the reference and observation windows into four SRAMs.
module orxeq_capture (
  input  logic        clk_fast,
  input  logic        clk_div2,
  input  logic        rst_fast,
  input  logic        rst_div2,
  input  logic        div2_edge_next,

  input  logic [31:0] ref_tdata,
  input  logic        ref_tvalid,
  input  logic [31:0] obs_tdata,
  input  logic        obs_tvalid,

  input  logic        cap_arm,
  input  logic [7:0]  ref_delay,
  input  logic [7:0]  obs_delay,
  output logic        cap_busy,
  output logic        cap_gap,
  output logic        ref_dropped,
  output logic        obs_dropped,

  output logic [1:0]  ref_full,
  output logic [1:0]  obs_full,
  input  logic        spec_rd_en,
  input  logic        spec_rd_obs,
  input  logic [8:0]  spec_rd_addr,
  output logic [63:0] spec_rd_data,
  input  logic        fir_rd_en,
  input  logic [8:0]  fir_rd_addr,
  output logic [63:0] fir_rd_data
);

  // PORT REGISTERS
  logic [31:0] ref_data_port;
  logic [31:0] obs_data_port;
  logic        ref_valid_port;
  logic        obs_valid_port;

  always_ff @(posedge clk_fast) begin
    ref_data_port <= ref_tdata;
    obs_data_port <= obs_tdata;
  end

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      ref_valid_port <= 1'b0;
      obs_valid_port <= 1'b0;
    end else begin
      ref_valid_port <= ref_tvalid;
      obs_valid_port <= obs_tvalid;
    end
  end

  // TRIGGER
  logic armed;
  logic trigger;
  logic ref_active;
  logic obs_active;
  logic ref_in_window;
  logic obs_in_window;
  logic gap;

  assign trigger = armed & ref_valid_port & obs_valid_port;
  assign gap     = (ref_in_window & ~ref_valid_port) | (obs_in_window & ~obs_valid_port);

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      armed <= 1'b0;
    end else if (cap_arm) begin
      armed <= 1'b1;
    end else if (trigger) begin
      armed <= 1'b0;
    end
  end

  // WINDOW COUNTERS
  logic        ref_store;
  logic        obs_store;
  logic [9:0]  ref_index;
  logic [9:0]  obs_index;

  orxeq_capture_window u_window_ref (
    .clk      (clk_fast),
    .rst      (rst_fast),
    .cap_arm  (cap_arm),
    .trigger  (trigger),
    .gap      (gap),
    .delay    (ref_delay),
    .active   (ref_active),
    .in_window(ref_in_window),
    .index    (ref_index)
  );

  orxeq_capture_window u_window_obs (
    .clk      (clk_fast),
    .rst      (rst_fast),
    .cap_arm  (cap_arm),
    .trigger  (trigger),
    .gap      (gap),
    .delay    (obs_delay),
    .active   (obs_active),
    .in_window(obs_in_window),
    .index    (obs_index)
  );

  assign ref_store = ref_in_window & ~gap;
  assign obs_store = obs_in_window & ~gap;

  // STATUS PULSES
  logic capturing;

  assign capturing = armed | ref_active | obs_active;
  assign cap_busy  = capturing;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      cap_gap     <= 1'b0;
      ref_dropped <= 1'b0;
      obs_dropped <= 1'b0;
    end else begin
      cap_gap     <= gap;
      ref_dropped <= ref_valid_port & ~capturing;
      obs_dropped <= obs_valid_port & ~capturing;
    end
  end

  // PAIR REGISTERS
  logic [8:0]  ref_pair_addr;
  logic [8:0]  obs_pair_addr;
  logic [63:0] ref_pair_word;
  logic [63:0] obs_pair_word;
  logic        ref_pair_valid;
  logic        obs_pair_valid;

  orxeq_capture_pack u_pack_ref (
    .clk       (clk_fast),
    .rst       (rst_fast),
    .store     (ref_store),
    .index     (ref_index),
    .data      (ref_data_port),
    .pair_valid(ref_pair_valid),
    .pair_addr (ref_pair_addr),
    .pair_word (ref_pair_word)
  );

  orxeq_capture_pack u_pack_obs (
    .clk       (clk_fast),
    .rst       (rst_fast),
    .store     (obs_store),
    .index     (obs_index),
    .data      (obs_data_port),
    .pair_valid(obs_pair_valid),
    .pair_addr (obs_pair_addr),
    .pair_word (obs_pair_word)
  );

  // FULL FLAG CLEAR
  // cap_arm lasts one clk_fast cycle, so the request is held until a
  // clk_div2 edge has taken it.
  logic clear_hold;
  logic clear_full;

  assign clear_full = cap_arm | clear_hold;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      clear_hold <= 1'b0;
    end else begin
      clear_hold <= clear_full & ~div2_edge_next;
    end
  end

  // WRITE REGISTERS
  logic        ref_write;
  logic        obs_write;
  logic [8:0]  ref_write_addr;
  logic [8:0]  obs_write_addr;
  logic [63:0] ref_write_word;
  logic [63:0] obs_write_word;

  always_ff @(posedge clk_div2) begin
    ref_write_addr <= ref_pair_addr;
    obs_write_addr <= obs_pair_addr;
    ref_write_word <= ref_pair_word;
    obs_write_word <= obs_pair_word;
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      ref_write <= 1'b0;
      obs_write <= 1'b0;
    end else begin
      ref_write <= ref_pair_valid;
      obs_write <= obs_pair_valid;
    end
  end

  // FULL FLAGS
  always_ff @(posedge clk_div2) begin
    if (rst_div2 || clear_full) begin
      ref_full <= 2'b00;
      obs_full <= 2'b00;
    end else begin
      if (ref_write && (&ref_write_addr[7:0])) begin
        ref_full[ref_write_addr[8]] <= 1'b1;
      end
      if (obs_write && (&obs_write_addr[7:0])) begin
        obs_full[obs_write_addr[8]] <= 1'b1;
      end
    end
  end

  // PORT SELECT
  logic [3:0] macro_write;
  logic [3:0] macro_spec_read;
  logic [3:0] macro_fir_read;

  assign macro_write[0] = ref_write & ~ref_write_addr[8];
  assign macro_write[1] = ref_write &  ref_write_addr[8];
  assign macro_write[2] = obs_write & ~obs_write_addr[8];
  assign macro_write[3] = obs_write &  obs_write_addr[8];

  assign macro_spec_read[0] = spec_rd_en & ~spec_rd_obs & ~spec_rd_addr[8];
  assign macro_spec_read[1] = spec_rd_en & ~spec_rd_obs &  spec_rd_addr[8];
  assign macro_spec_read[2] = spec_rd_en &  spec_rd_obs & ~spec_rd_addr[8];
  assign macro_spec_read[3] = spec_rd_en &  spec_rd_obs &  spec_rd_addr[8];

  assign macro_fir_read[0] = 1'b0;
  assign macro_fir_read[1] = 1'b0;
  assign macro_fir_read[2] = fir_rd_en & ~fir_rd_addr[8];
  assign macro_fir_read[3] = fir_rd_en &  fir_rd_addr[8];

  logic [3:0]  macro_ce;
  logic [3:0]  macro_we;
  logic [7:0]  macro_addr [4];
  logic [63:0] macro_wdata [4];
  logic [63:0] macro_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_port
    logic [7:0] write_addr;
    logic [7:0] read_addr;

    assign write_addr = (m < 2) ? ref_write_addr[7:0] : obs_write_addr[7:0];
    assign read_addr  = macro_spec_read[m] ? spec_rd_addr[7:0] : fir_rd_addr[7:0];

    assign macro_ce[m]    = macro_write[m] | macro_spec_read[m] | macro_fir_read[m];
    assign macro_we[m]    = macro_write[m];
    assign macro_addr[m]  = macro_write[m] ? write_addr : read_addr;
    assign macro_wdata[m] = (m < 2) ? ref_write_word : obs_write_word;

    // A macro is never written and read in one cycle
    always_ff @(posedge clk_div2) begin
      if (!rst_div2) begin
        assert (!(macro_write[m] && (macro_spec_read[m] || macro_fir_read[m])));
      end
    end
  end

  // CAPTURE SRAMS
  orxeq_sram_256x64 u_cap_ref0 (
    .clk  (clk_div2),
    .ce   (macro_ce[0]),
    .we   (macro_we[0]),
    .addr (macro_addr[0]),
    .wdata(macro_wdata[0]),
    .rdata(macro_rdata[0])
  );

  orxeq_sram_256x64 u_cap_ref1 (
    .clk  (clk_div2),
    .ce   (macro_ce[1]),
    .we   (macro_we[1]),
    .addr (macro_addr[1]),
    .wdata(macro_wdata[1]),
    .rdata(macro_rdata[1])
  );

  orxeq_sram_256x64 u_cap_obs0 (
    .clk  (clk_div2),
    .ce   (macro_ce[2]),
    .we   (macro_we[2]),
    .addr (macro_addr[2]),
    .wdata(macro_wdata[2]),
    .rdata(macro_rdata[2])
  );

  orxeq_sram_256x64 u_cap_obs1 (
    .clk  (clk_div2),
    .ce   (macro_ce[3]),
    .we   (macro_we[3]),
    .addr (macro_addr[3]),
    .wdata(macro_wdata[3]),
    .rdata(macro_rdata[3])
  );

  // READ DATA SELECT
  logic [1:0] spec_select;
  logic       fir_select;

  always_ff @(posedge clk_div2) begin
    spec_select <= {spec_rd_obs, spec_rd_addr[8]};
    fir_select  <= fir_rd_addr[8];
  end

  always_comb begin
    case (spec_select)
      2'd0:    spec_rd_data = macro_rdata[0];
      2'd1:    spec_rd_data = macro_rdata[1];
      2'd2:    spec_rd_data = macro_rdata[2];
      default: spec_rd_data = macro_rdata[3];
    endcase
  end

  assign fir_rd_data = fir_select ? macro_rdata[3] : macro_rdata[2];

endmodule
