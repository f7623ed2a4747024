// AHB-Lite configuration and status registers with the frame snapshot.
module dse_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_mode,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,   // NONSEQ and SEQ are served alike
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,   // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        cfg_enable,
  output logic [10:0] cfg_width,
  output logic [10:0] cfg_height,
  output logic [8:0]  cfg_disp_max,
  output logic [3:0]  cfg_uniqueness,
  output logic        cfg_ack,
  input  logic        cfg_req,
  input  logic        drop_event,
  input  logic        frame_active,
  input  logic        rst_core_n
);

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_WIDTH = 3'd2;
  localparam logic [2:0] INDEX_HEIGHT = 3'd3;
  localparam logic [2:0] INDEX_DISP_MAX = 3'd4;
  localparam logic [2:0] INDEX_UNIQUENESS = 3'd5;
  localparam logic [2:0] INDEX_STATUS = 3'd6;
  localparam logic [2:0] INDEX_DROP_COUNT = 3'd7;

  localparam logic [31:0] IDENTIFIER = 32'h4453_4531;
  localparam logic [10:0] WIDTH_RESET = 11'd1024;
  localparam logic [10:0] HEIGHT_RESET = 11'd768;
  localparam logic [8:0]  DISP_MAX_RESET = 9'd511;
  localparam logic [3:0]  UNIQUENESS_RESET = 4'd2;

  // ADDRESS PHASE

  logic       request;
  logic [2:0] index;
  logic       address_bad;
  logic       read_only;
  logic       refused;
  logic       checked;

  assign request = hsel & hready & htrans[1];
  assign index = haddr[4:2];
  assign address_bad = (haddr[11:5] != 7'd0) | (haddr[1:0] != 2'd0);
  assign read_only = (index == INDEX_ID) | (index == INDEX_DROP_COUNT);
  assign refused = address_bad | (hsize != 3'b010) | (hwrite & read_only);
  assign checked = hwrite & ((index == INDEX_WIDTH) | (index == INDEX_HEIGHT));

  // DATA PHASE

  logic       write_phase;   // zero-wait write, hwdata taken at the end of this cycle
  logic       check_phase;   // wait state while hwdata is range checked
  logic       read_phase;
  logic       error_first;
  logic       error_last;
  logic [2:0] phase_index;
  logic       width_legal;
  logic       height_legal;
  logic       in_range;
  logic       commit;

  // The range check of WIDTH and HEIGHT needs hwdata, which arrives in the
  // data phase. Those writes therefore take one wait state, because a path
  // from hwdata to hresp cannot meet both port budgets in one hclk period.
  assign width_legal = (hwdata[10:0] >= 11'd16) & (hwdata[10:0] <= 11'd1024);
  assign height_legal = (hwdata[10:0] >= 11'd8) & (hwdata[10:0] <= 11'd1024);
  assign in_range = (phase_index == INDEX_WIDTH) ? width_legal : height_legal;
  assign commit = write_phase | (check_phase & in_range);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      check_phase <= 1'b0;
      read_phase <= 1'b0;
      error_first <= 1'b0;
      error_last <= 1'b0;
      phase_index <= 3'd0;
    end else begin
      write_phase <= request & ~refused & hwrite & ~checked;
      check_phase <= request & ~refused & checked;
      read_phase <= request & ~refused & ~hwrite;
      error_first <= (request & refused) | (check_phase & ~in_range);
      error_last <= error_first;
      if (request) begin
        phase_index <= index;
      end
    end
  end

  assign hreadyout = ~(check_phase | error_first);
  assign hresp = error_first | error_last;

  // PROGRAMMED REGISTERS

  logic        enable;
  logic [10:0] width;
  logic [10:0] height;
  logic [8:0]  disp_max;
  logic [3:0]  uniqueness;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable <= 1'b0;
      width <= WIDTH_RESET;
      height <= HEIGHT_RESET;
      disp_max <= DISP_MAX_RESET;
      uniqueness <= UNIQUENESS_RESET;
    end else if (commit) begin
      case (phase_index)
        INDEX_CTRL: enable <= hwdata[0];
        INDEX_WIDTH: width <= hwdata[10:0];
        INDEX_HEIGHT: height <= hwdata[10:0];
        INDEX_DISP_MAX: disp_max <= hwdata[8:0];
        INDEX_UNIQUENESS: uniqueness <= hwdata[3:0];
        default: ;
      endcase
    end
  end

  // CORE RESET IN HCLK

  logic core_released;
  logic core_reset_n;

  dse_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_released)
  );

  assign core_reset_n = core_released | scan_mode;

  // FRAME SNAPSHOT

  logic request_synced;

  // The request toggle is tracked through hresetn, so a request that waits
  // across it is served on the first edge after the release, with the reset
  // values and before a write in that first cycle can land.
  dse_sync u_request_sync (
    .clk   (hclk),
    .rst_n (core_reset_n),
    .d     (cfg_req),
    .q     (request_synced)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_ack <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_width <= WIDTH_RESET;
      cfg_height <= HEIGHT_RESET;
      cfg_disp_max <= DISP_MAX_RESET;
      cfg_uniqueness <= UNIQUENESS_RESET;
    end else if (request_synced != cfg_ack) begin
      cfg_ack <= request_synced;
      cfg_enable <= enable;
      cfg_width <= width;
      cfg_height <= height;
      cfg_disp_max <= disp_max;
      cfg_uniqueness <= uniqueness;
    end
  end

  // DROPPED ROWS

  logic        core_running;  // the core reset, synchronized into hclk
  logic        drop_synced;
  logic        drop_seen;
  logic [2:0]  settle;        // edges since hresetn or the core reset, up to 5
  logic        drop;
  logic        row_dropped;
  logic [15:0] drop_count;

  dse_sync u_core_state_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_n),
    .q     (core_running)
  );

  // A reset of the core alone returns its toggle to zero. The toggle takes
  // four stages to reach the compare and the core reset two, so the compare
  // is held before the toggle's change arrives.
  dse_sync #(.STAGES(4)) u_drop_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (drop_event),
    .q     (drop_synced)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop_synced;
    end
  end

  // After hresetn alone the core's toggle may already be high, so the first
  // change out of the synchronizer is not a drop. After either reset,
  // changes are ignored until the synchronizer and drop_seen have settled.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 3'd0;
    end else if (!core_running) begin
      settle <= 3'd0;
    end else if (settle != 3'd5) begin
      settle <= settle + 3'd1;
    end
  end

  assign drop = core_running & (settle == 3'd5) & (drop_synced != drop_seen);

  logic clear;
  logic count_read;
  logic count_full;

  assign clear = commit & (phase_index == INDEX_STATUS) & hwdata[0];

  // A read of DROP_COUNT that the slave accepted is in its data phase, which
  // has no wait state, so the count clears at the end of this cycle. A drop
  // in the same cycle is kept as the new count of 1.
  assign count_read = read_phase & (phase_index == INDEX_DROP_COUNT);
  assign count_full = &drop_count;

  // A drop wins over a write of 1 in the same cycle. The count holds at
  // 65,535 until it is read.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      row_dropped <= 1'b0;
      drop_count <= 16'd0;
    end else begin
      row_dropped <= drop | (row_dropped & ~clear);
      if (count_read) begin
        drop_count <= {15'd0, drop};
      end else if (drop & ~count_full) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // STATUS AND READ DATA

  logic        frame_active_synced;
  logic [31:0] read_value;

  dse_sync u_frame_active_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (frame_active),
    .q     (frame_active_synced)
  );

  always_comb begin
    case (phase_index)
      INDEX_ID: read_value = IDENTIFIER;
      INDEX_CTRL: read_value = {31'd0, enable};
      INDEX_WIDTH: read_value = {21'd0, width};
      INDEX_HEIGHT: read_value = {21'd0, height};
      INDEX_DISP_MAX: read_value = {23'd0, disp_max};
      INDEX_UNIQUENESS: read_value = {28'd0, uniqueness};
      INDEX_STATUS: read_value = {30'd0, frame_active_synced, row_dropped};
      default: read_value = {16'd0, drop_count};
    endcase
  end

  assign hrdata = read_phase ? read_value : 32'd0;

endmodule
