// Stereo disparity search engine of 512 disparities over 5x5 census vectors.
module dse_top
  import dse_pkg::*;
(
  // pixels
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic [7:0]  pix_ref,
  input  logic [7:0]  pix_tgt,

  // core and disparities
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [15:0] disp_data,
  output logic        disp_sof,
  output logic        disp_eol,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int SLICE_CHAINS = 3;
  localparam int SLICE_LATENCY = 8;

  if (PASSES * STRIP < DISPARITIES) begin : g_pass_check
    $fatal(1, "PASSES * STRIP does not cover every disparity");
  end

  // The flow stitches the scan chains. Chains 0 to 11 run through the
  // slices, and the rest hold the top's own registers.
  assign scan_out = '0;

  // Outputs that this design does not use are left unconnected.
  /* verilator lint_off PINCONNECTEMPTY */

  // CORE RESETS
  // The core reset is released through a synchronizer, which scan_mode holds
  // released. The hresetn copy only qualifies the configuration capture. It
  // is caught by a flop that hresetn clears and then passes a synchronizer
  // that only the core reset clears, so that every core register sees it on
  // the same edge.
  logic core_released;
  logic rst_core_sync_n;
  logic host_released;
  logic host_reset_n;

  dse_sync u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_released)
  );

  assign rst_core_sync_n = core_released | scan_mode;

  dse_sync u_host_reset_sync (
    .clk   (clk_core),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (host_released)
  );

  dse_sync u_host_state_sync (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (host_released),
    .q     (host_reset_n)
  );

  // PIXEL FIFO
  logic       pixel_valid;
  logic       pixel_sof;
  logic       pixel_sol;
  logic [7:0] pixel_ref;
  logic [7:0] pixel_tgt;
  logic       pixel_pop;
  logic       pixel_reset;

  dse_pixel_fifo u_pixel_fifo (
    .clk_pix         (clk_pix),
    .rst_pix_n       (rst_pix_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_sol         (pix_sol),
    .pix_ref         (pix_ref),
    .pix_tgt         (pix_tgt),
    .out_valid       (pixel_valid),
    .out_sof         (pixel_sof),
    .out_sol         (pixel_sol),
    .out_ref         (pixel_ref),
    .out_tgt         (pixel_tgt),
    .out_pop         (pixel_pop),
    .out_pixel_reset (pixel_reset)
  );

  // CENSUS
  logic                   census_valid;
  logic [COLUMN_BITS-1:0] census_column;
  logic                   census_window;
  logic                   census_bank;
  logic                   ref_ready;
  logic                   tgt_ready;
  logic                   ref_write;
  logic [COLUMN_BITS-1:0] ref_write_column;
  logic [CENSUS_BITS-1:0] ref_write_census;
  logic                   ref_write_bank;
  logic                   tgt_write;
  logic [COLUMN_BITS-1:0] tgt_write_column;
  logic [CENSUS_BITS-1:0] tgt_write_census;
  logic                   tgt_write_bank;

  dse_census u_census_ref (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .in_valid   (census_valid),
    .in_pixel   (pixel_ref),
    .in_column  (census_column),
    .in_window  (census_window),
    .in_bank    (census_bank),
    .in_ready   (ref_ready),
    .out_write  (ref_write),
    .out_column (ref_write_column),
    .out_census (ref_write_census),
    .out_valid  (),
    .out_bank   (ref_write_bank)
  );

  dse_census u_census_tgt (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .in_valid   (census_valid),
    .in_pixel   (pixel_tgt),
    .in_column  (census_column),
    .in_window  (census_window),
    .in_bank    (census_bank),
    .in_ready   (tgt_ready),
    .out_write  (tgt_write),
    .out_column (tgt_write_column),
    .out_census (tgt_write_census),
    .out_valid  (),
    .out_bank   (tgt_write_bank)
  );

  // AHB-LITE REGISTERS
  logic                      cfg_enable;
  logic [10:0]               cfg_width;
  logic [10:0]               cfg_height;
  logic [DISPARITY_BITS-1:0] cfg_disp_max;
  logic [3:0]                cfg_uniqueness;
  logic                      cfg_ack;
  logic                      cfg_req;
  logic                      drop_event;
  logic                      frame_active;

  dse_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_mode      (scan_mode),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .cfg_enable     (cfg_enable),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_disp_max   (cfg_disp_max),
    .cfg_uniqueness (cfg_uniqueness),
    .cfg_ack        (cfg_ack),
    .cfg_req        (cfg_req),
    .drop_event     (drop_event),
    .frame_active   (frame_active),
    .rst_core_n     (rst_core_n)
  );

  // SEQUENCER
  logic                                  advance;
  logic [3:0]                            uniqueness;
  logic [5:0]                            fifo_free;
  logic                                  read_bank;
  logic                                  ref_read;
  logic [COLUMN_BITS-1:0]                ref_read_column;
  logic                                  tgt_read;
  logic [COLUMN_BITS-1:0]                tgt_read_column;
  logic                                  slot;
  logic                                  pass_start;
  logic                                  ref_valid;
  logic                                  tgt_valid;
  logic [SLICES-1:0][TAP_COUNT_BITS-1:0] valid_taps;
  logic                                  pass_begin;
  logic [COLUMN_BITS:0]                  pass_column;
  logic [DISPARITY_BITS-1:0]             pass_base;
  logic                                  pass_first;
  logic                                  pass_last;
  logic [COLUMN_BITS:0]                  last_column;
  logic [COLUMN_BITS:0]                  valid_limit;
  logic                                  row_first;
  logic                                  slot_retired;
  logic                                  post_valid;
  logic                                  post_eol;

  dse_pass_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .pixel_valid     (pixel_valid),
    .pixel_sof       (pixel_sof),
    .pixel_sol       (pixel_sol),
    .pixel_reset     (pixel_reset),
    .pixel_pop       (pixel_pop),
    .census_ready    (ref_ready & tgt_ready),
    .census_valid    (census_valid),
    .census_column   (census_column),
    .census_window   (census_window),
    .census_bank     (census_bank),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_disp_max    (cfg_disp_max),
    .cfg_uniqueness  (cfg_uniqueness),
    .cfg_ack         (cfg_ack),
    .host_reset_n    (host_reset_n),
    .cfg_req         (cfg_req),
    .drop_event      (drop_event),
    .frame_active    (frame_active),
    .fifo_free       (fifo_free),
    .advance         (advance),
    .uniqueness      (uniqueness),
    .read_bank       (read_bank),
    .ref_read        (ref_read),
    .ref_read_column (ref_read_column),
    .tgt_read        (tgt_read),
    .tgt_read_column (tgt_read_column),
    .slot            (slot),
    .pass_start      (pass_start),
    .ref_valid       (ref_valid),
    .tgt_valid       (tgt_valid),
    .valid_taps      (valid_taps),
    .pass_begin      (pass_begin),
    .pass_column     (pass_column),
    .pass_base       (pass_base),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .last_column     (last_column),
    .valid_limit     (valid_limit),
    .row_first       (row_first),
    .slot_retired    (slot_retired),
    .word_eol        (post_valid & post_eol)
  );

  // ROW STORE
  logic [CENSUS_BITS-1:0] ref_census;
  logic [CENSUS_BITS-1:0] tgt_census;

  dse_row_store u_row_store (
    .clk              (clk_core),
    .advance          (advance),
    .ref_write        (ref_write),
    .ref_write_column (ref_write_column),
    .ref_write_census (ref_write_census),
    .ref_write_bank   (ref_write_bank),
    .tgt_write        (tgt_write),
    .tgt_write_column (tgt_write_column),
    .tgt_write_census (tgt_write_census),
    .tgt_write_bank   (tgt_write_bank),
    .read_bank        (read_bank),
    .ref_read         (ref_read),
    .ref_read_column  (ref_read_column),
    .tgt_read         (tgt_read),
    .tgt_read_column  (tgt_read_column),
    .ref_census       (ref_census),
    .tgt_census       (tgt_census)
  );

  // REFERENCE BROADCAST
  logic [SLICES-1:0][CENSUS_BITS-1:0]    slice_ref_census;
  logic [SLICES-1:0]                     slice_ref_valid;
  logic [SLICES-1:0]                     slice_slot;
  logic [SLICES-1:0]                     slice_pass_start;
  logic [SLICES-1:0][TAP_COUNT_BITS-1:0] slice_valid_taps;
  logic [SLICES-1:0][CENSUS_BITS-1:0]    chain_census;  // into slice s
  logic [SLICES-1:0]                     chain_valid;

  dse_ref_broadcast u_broadcast (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .advance          (advance),
    .scan_en          (scan_en),
    .ref_census       (ref_census),
    .ref_valid        (ref_valid),
    .tgt_census       (tgt_census),
    .tgt_valid        (tgt_valid),
    .slot             (slot),
    .pass_start       (pass_start),
    .valid_taps       (valid_taps),
    .slice_ref_census (slice_ref_census),
    .slice_ref_valid  (slice_ref_valid),
    .slice_slot       (slice_slot),
    .slice_pass_start (slice_pass_start),
    .slice_valid_taps (slice_valid_taps),
    .chain_census     (chain_census[0]),
    .chain_valid      (chain_valid[0])
  );

  // SLICES
  // The target chain runs from slice 0 to slice 3. Slice 3 drives no chain.
  logic [SLICES-1:0]                     res_valid;
  logic [SLICES-1:0][TAP_BITS-1:0]       res_index;
  cost_summary_t [SLICES-1:0]            res_summary;

  dse_slice u_slice0 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[SLICE_CHAINS-1:0]),
    .scan_out          (),
    .ctl_advance       (advance),
    .ctl_pass_start    (slice_pass_start[0]),
    .ctl_slot          (slice_slot[0]),
    .ctl_valid_taps    (slice_valid_taps[0]),
    .ref_census        (slice_ref_census[0]),
    .ref_valid         (slice_ref_valid[0]),
    .chain_in_census   (chain_census[0]),
    .chain_in_valid    (chain_valid[0]),
    .chain_out_census  (chain_census[1]),
    .chain_out_valid   (chain_valid[1]),
    .res_valid         (res_valid[0]),
    .res_index         (res_index[0]),
    .res_best          (res_summary[0].best),
    .res_second        (res_summary[0].second),
    .res_first         (res_summary[0].first),
    .res_last          (res_summary[0].last),
    .res_best_no_first (res_summary[0].best_no_first),
    .res_best_no_last  (res_summary[0].best_no_last),
    .res_left          (res_summary[0].left),
    .res_right         (res_summary[0].right)
  );

  dse_slice u_slice1 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*SLICE_CHAINS-1:SLICE_CHAINS]),
    .scan_out          (),
    .ctl_advance       (advance),
    .ctl_pass_start    (slice_pass_start[1]),
    .ctl_slot          (slice_slot[1]),
    .ctl_valid_taps    (slice_valid_taps[1]),
    .ref_census        (slice_ref_census[1]),
    .ref_valid         (slice_ref_valid[1]),
    .chain_in_census   (chain_census[1]),
    .chain_in_valid    (chain_valid[1]),
    .chain_out_census  (chain_census[2]),
    .chain_out_valid   (chain_valid[2]),
    .res_valid         (res_valid[1]),
    .res_index         (res_index[1]),
    .res_best          (res_summary[1].best),
    .res_second        (res_summary[1].second),
    .res_first         (res_summary[1].first),
    .res_last          (res_summary[1].last),
    .res_best_no_first (res_summary[1].best_no_first),
    .res_best_no_last  (res_summary[1].best_no_last),
    .res_left          (res_summary[1].left),
    .res_right         (res_summary[1].right)
  );

  dse_slice u_slice2 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*SLICE_CHAINS-1:2*SLICE_CHAINS]),
    .scan_out          (),
    .ctl_advance       (advance),
    .ctl_pass_start    (slice_pass_start[2]),
    .ctl_slot          (slice_slot[2]),
    .ctl_valid_taps    (slice_valid_taps[2]),
    .ref_census        (slice_ref_census[2]),
    .ref_valid         (slice_ref_valid[2]),
    .chain_in_census   (chain_census[2]),
    .chain_in_valid    (chain_valid[2]),
    .chain_out_census  (chain_census[3]),
    .chain_out_valid   (chain_valid[3]),
    .res_valid         (res_valid[2]),
    .res_index         (res_index[2]),
    .res_best          (res_summary[2].best),
    .res_second        (res_summary[2].second),
    .res_first         (res_summary[2].first),
    .res_last          (res_summary[2].last),
    .res_best_no_first (res_summary[2].best_no_first),
    .res_best_no_last  (res_summary[2].best_no_last),
    .res_left          (res_summary[2].left),
    .res_right         (res_summary[2].right)
  );

  dse_slice u_slice3 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*SLICE_CHAINS-1:3*SLICE_CHAINS]),
    .scan_out          (),
    .ctl_advance       (advance),
    .ctl_pass_start    (slice_pass_start[3]),
    .ctl_slot          (slice_slot[3]),
    .ctl_valid_taps    (slice_valid_taps[3]),
    .ref_census        (slice_ref_census[3]),
    .ref_valid         (slice_ref_valid[3]),
    .chain_in_census   (chain_census[3]),
    .chain_in_valid    (chain_valid[3]),
    .chain_out_census  (),
    .chain_out_valid   (),
    .res_valid         (res_valid[3]),
    .res_index         (res_index[3]),
    .res_best          (res_summary[3].best),
    .res_second        (res_summary[3].second),
    .res_first         (res_summary[3].first),
    .res_last          (res_summary[3].last),
    .res_best_no_first (res_summary[3].best_no_first),
    .res_best_no_last  (res_summary[3].best_no_last),
    .res_left          (res_summary[3].left),
    .res_right         (res_summary[3].right)
  );

  // MERGE
  logic                      post_invalid;
  logic [COST_BITS-1:0]      post_best;
  logic [DISPARITY_BITS-1:0] post_disparity;
  logic [COST_BITS-1:0]      post_second;
  logic [COST_BITS-1:0]      post_left;
  logic [COST_BITS-1:0]      post_right;
  logic                      post_sof;

  dse_merge u_merge (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .advance        (advance),
    .scan_en        (scan_en),
    .res_valid      (res_valid[0]),
    .res_index      (res_index),
    .res_summary    (res_summary),
    .pass_begin     (pass_begin),
    .pass_column    (pass_column),
    .pass_base      (pass_base),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .last_column    (last_column),
    .valid_limit    (valid_limit),
    .row_first      (row_first),
    .slot_retired   (slot_retired),
    .post_valid     (post_valid),
    .post_invalid   (post_invalid),
    .post_best      (post_best),
    .post_disparity (post_disparity),
    .post_second    (post_second),
    .post_left      (post_left),
    .post_right     (post_right),
    .post_sof       (post_sof),
    .post_eol       (post_eol)
  );

  // POST-PROCESSING AND OUTPUT
  dse_post u_post (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .advance      (advance),
    .in_valid     (post_valid),
    .in_invalid   (post_invalid),
    .in_best      (post_best),
    .in_disparity (post_disparity),
    .in_second    (post_second),
    .in_left      (post_left),
    .in_right     (post_right),
    .in_sof       (post_sof),
    .in_eol       (post_eol),
    .uniqueness   (uniqueness),
    .fifo_free    (fifo_free),
    .disp_valid   (disp_valid),
    .disp_data    (disp_data),
    .disp_sof     (disp_sof),
    .disp_eol     (disp_eol),
    .disp_ready   (disp_ready)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // SLICE LATENCY
  // Each slice's result slot must leave it exactly eight advance cycles after
  // the slot was at its ref_ pins. The history exists only for this check.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_latency
    logic [SLICE_LATENCY-1:0] history;

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        history <= '0;
      end else if (advance) begin
        history <= {history[SLICE_LATENCY-2:0], slice_slot[slice]};
      end
    end

    slice_latency : assert property (@(posedge clk_core) disable iff (!rst_core_sync_n) res_valid[slice] == history[SLICE_LATENCY-1]);
  end

endmodule
