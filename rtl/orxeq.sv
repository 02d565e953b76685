// Observation-path inverse equalizer, top level.
module orxeq #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk_fast,
  input  logic        rst_fast_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic [31:0] ref_tdata,
  input  logic        ref_tvalid,
  input  logic [31:0] obs_tdata,
  input  logic        obs_tvalid,

  output logic [31:0] eq_tdata,
  output logic        eq_tvalid,
  output logic        eq_tlast,
  input  logic        eq_tready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic clk_div2;
  logic clk_div4;
  logic clk_cfg_gated;
  logic rst_fast;
  logic rst_div2;
  logic rst_div4;
  logic rst_cfg;
  logic div2_edge_next;
  logic div4_edge_next;
  logic cfg_running;

  orxeq_clkrst u_clkrst (
    .clk_fast      (clk_fast),
    .clk_cfg       (clk_cfg),
    .rst_fast_n    (rst_fast_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (test_mode),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .clk_cfg_gated (clk_cfg_gated),
    .rst_fast      (rst_fast),
    .rst_div2      (rst_div2),
    .rst_div4      (rst_div4),
    .rst_cfg       (rst_cfg),
    .div2_edge_next(div2_edge_next),
    .div4_edge_next(div4_edge_next),
    .cfg_running   (cfg_running)
  );

  // CONTROL
  logic        cap_arm;
  logic [7:0]  ref_delay;
  logic [7:0]  obs_delay;
  logic        cap_busy;
  logic        cap_gap;
  logic        ref_dropped;
  logic        obs_dropped;
  logic        est_run;
  logic [2:0]  segments;
  logic [15:0] weight;
  logic [15:0] floor;
  logic        fir_load;
  logic        fir_start;
  logic        sw_tap_wr;
  logic [4:0]  sw_tap_index;
  logic [27:0] sw_tap_wdata;
  logic [27:0] sw_tap_rdata;
  logic        fir_busy;
  logic        fir_reading;
  logic        load_pending;
  logic        frame_done;

  // CAPTURE READ PORTS
  logic [1:0]  ref_full;
  logic [1:0]  obs_full;
  logic        spec_rd_en;
  logic        spec_rd_obs;
  logic [8:0]  spec_rd_addr;
  logic [63:0] spec_rd_data;
  logic        fir_rd_en;
  logic [8:0]  fir_rd_addr;
  logic [63:0] fir_rd_data;

  // SPECTRAL TO SOLVER
  logic        spec_busy;
  logic [1:0]  lag_phase;
  logic        lag_rd;
  logic [4:0]  lag_index;
  logic [31:0] lag_rdata;
  logic [1:0]  lag_ack;
  logic [4:0]  sh_x;
  logic [4:0]  sh_p;

  // SOLVER TO FIR AND REGISTERS
  logic        tap_wr;
  logic [4:0]  tap_wr_index;
  logic [27:0] tap_wr_data;
  logic        solve_done;
  logic [5:0]  order;
  logic        order_limited;
  logic        tap_sat;
  logic        solve_busy;

  orxeq_capture u_capture (
    .clk_fast      (clk_fast),
    .clk_div2      (clk_div2),
    .rst_fast      (rst_fast),
    .rst_div2      (rst_div2),
    .div2_edge_next(div2_edge_next),
    .ref_tdata     (ref_tdata),
    .ref_tvalid    (ref_tvalid),
    .obs_tdata     (obs_tdata),
    .obs_tvalid    (obs_tvalid),
    .cap_arm       (cap_arm),
    .ref_delay     (ref_delay),
    .obs_delay     (obs_delay),
    .cap_busy      (cap_busy),
    .cap_gap       (cap_gap),
    .ref_dropped   (ref_dropped),
    .obs_dropped   (obs_dropped),
    .ref_full      (ref_full),
    .obs_full      (obs_full),
    .spec_rd_en    (spec_rd_en),
    .spec_rd_obs   (spec_rd_obs),
    .spec_rd_addr  (spec_rd_addr),
    .spec_rd_data  (spec_rd_data),
    .fir_rd_en     (fir_rd_en),
    .fir_rd_addr   (fir_rd_addr),
    .fir_rd_data   (fir_rd_data)
  );

  orxeq_spectral u_spectral (
    .clk_div2    (clk_div2),
    .rst_div2    (rst_div2),
    .est_run     (est_run),
    .segments    (segments),
    .ref_full    (ref_full),
    .obs_full    (obs_full),
    .spec_rd_en  (spec_rd_en),
    .spec_rd_obs (spec_rd_obs),
    .spec_rd_addr(spec_rd_addr),
    .spec_rd_data(spec_rd_data),
    .spec_busy   (spec_busy),
    .lag_phase   (lag_phase),
    .lag_rd      (lag_rd),
    .lag_index   (lag_index),
    .lag_rdata   (lag_rdata),
    .lag_ack     (lag_ack),
    .sh_x        (sh_x),
    .sh_p        (sh_p)
  );

  orxeq_solver u_solver (
    .clk_div4     (clk_div4),
    .rst_div4     (rst_div4),
    .est_run      (est_run),
    .weight       (weight),
    .floor        (floor),
    .lag_phase    (lag_phase),
    .lag_rdata    (lag_rdata),
    .sh_x         (sh_x),
    .sh_p         (sh_p),
    .lag_rd       (lag_rd),
    .lag_index    (lag_index),
    .lag_ack      (lag_ack),
    .tap_wr       (tap_wr),
    .tap_wr_index (tap_wr_index),
    .tap_wr_data  (tap_wr_data),
    .solve_done   (solve_done),
    .order        (order),
    .order_limited(order_limited),
    .tap_sat      (tap_sat),
    .solve_busy   (solve_busy)
  );

  orxeq_fir #(
    .MAC_LANES(MAC_LANES)
  ) u_fir (
    .clk_fast      (clk_fast),
    .rst_fast      (rst_fast),
    .div2_edge_next(div2_edge_next),
    .fir_load      (fir_load),
    .fir_start     (fir_start),
    .tap_wr        (tap_wr),
    .tap_wr_index  (tap_wr_index),
    .tap_wr_data   (tap_wr_data),
    .sw_tap_wr     (sw_tap_wr),
    .sw_tap_index  (sw_tap_index),
    .sw_tap_wdata  (sw_tap_wdata),
    .sw_tap_rdata  (sw_tap_rdata),
    .fir_busy      (fir_busy),
    .fir_reading   (fir_reading),
    .load_pending  (load_pending),
    .frame_done    (frame_done),
    .fir_rd_en     (fir_rd_en),
    .fir_rd_addr   (fir_rd_addr),
    .fir_rd_data   (fir_rd_data),
    .eq_tdata      (eq_tdata),
    .eq_tvalid     (eq_tvalid),
    .eq_tlast      (eq_tlast),
    .eq_tready     (eq_tready)
  );

  orxeq_regs #(
    .MAC_LANES(MAC_LANES)
  ) u_regs (
    .clk_cfg      (clk_cfg_gated),
    .rst_cfg      (rst_cfg),
    .cfg_running  (cfg_running),
    .clk_fast     (clk_fast),
    .rst_fast     (rst_fast),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_irq      (cfg_irq),
    .cap_arm      (cap_arm),
    .ref_delay    (ref_delay),
    .obs_delay    (obs_delay),
    .cap_busy     (cap_busy),
    .cap_gap      (cap_gap),
    .ref_dropped  (ref_dropped),
    .obs_dropped  (obs_dropped),
    .est_run      (est_run),
    .segments     (segments),
    .weight       (weight),
    .floor        (floor),
    .sh_x         (sh_x),
    .sh_p         (sh_p),
    .solve_done   (solve_done),
    .order        (order),
    .order_limited(order_limited),
    .tap_sat      (tap_sat),
    .fir_load     (fir_load),
    .fir_start    (fir_start),
    .sw_tap_wr    (sw_tap_wr),
    .sw_tap_index (sw_tap_index),
    .sw_tap_wdata (sw_tap_wdata),
    .sw_tap_rdata (sw_tap_rdata),
    .fir_busy     (fir_busy),
    .fir_reading  (fir_reading),
    .load_pending (load_pending),
    .frame_done   (frame_done)
  );

  // SCAN
  // The chains are stitched after synthesis, so the outputs stay low here.
  assign scan_out = 16'b0;

endmodule
