// Frame input, configuration capture, and the row and pass control of the search.
module dse_pass_sequencer
  import dse_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // pixel FIFO head
  input  logic                                  pixel_valid,
  input  logic                                  pixel_sof,
  input  logic                                  pixel_sol,
  input  logic                                  pixel_reset,
  output logic                                  pixel_pop,

  // census units
  input  logic                                  census_ready,
  output logic                                  census_valid,
  output logic [COLUMN_BITS-1:0]                census_column,
  output logic                                  census_window,
  output logic                                  census_bank,

  // configuration snapshot in the hclk domain
  input  logic                                  cfg_enable,
  input  logic [10:0]                           cfg_width,
  input  logic [10:0]                           cfg_height,
  input  logic [DISPARITY_BITS-1:0]             cfg_disp_max,
  input  logic [3:0]                            cfg_uniqueness,
  input  logic                                  cfg_ack,
  input  logic                                  host_reset_n,  // hresetn synchronized into clk
  output logic                                  cfg_req,

  // status
  output logic                                  drop_event,
  output logic                                  frame_active,

  // output buffer
  input  logic [5:0]                            fifo_free,
  output logic                                  advance,
  output logic [3:0]                            uniqueness,

  // row store reads
  output logic                                  read_bank,
  output logic                                  ref_read,
  output logic [COLUMN_BITS-1:0]                ref_read_column,
  output logic                                  tgt_read,
  output logic [COLUMN_BITS-1:0]                tgt_read_column,

  // pass control, in step with the row store read data
  output logic                                  slot,
  output logic                                  pass_start,
  output logic                                  ref_valid,
  output logic                                  tgt_valid,
  output logic [SLICES-1:0][TAP_COUNT_BITS-1:0] valid_taps,

  // merge
  output logic                                  pass_begin,
  output logic [COLUMN_BITS:0]                  pass_column,
  output logic [DISPARITY_BITS-1:0]             pass_base,
  output logic                                  pass_first,
  output logic                                  pass_last,
  output logic [COLUMN_BITS:0]                  last_column,
  output logic [COLUMN_BITS:0]                  valid_limit,
  output logic                                  row_first,
  input  logic                                  slot_retired,
  input  logic                                  word_eol        // the merge sends a row's last word
);

  localparam int SIZE_BITS = 11;
  localparam int SEQUENCE_BITS = 12;
  localparam int TIME_BITS = 16;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int FLIGHT_BITS = 5;

  localparam logic [SIZE_BITS-1:0]      WIDTH_RESET = 11'd1024;
  localparam logic [SIZE_BITS-1:0]      HEIGHT_RESET = 11'd768;
  localparam logic [DISPARITY_BITS-1:0] DISP_MAX_RESET = 9'd511;
  localparam logic [3:0]                UNIQUENESS_RESET = 4'd2;

  // A word can enter the output FIFO in this cycle and in the next before a
  // stall takes effect, so two free entries must remain.
  localparam logic [5:0] STALL_FREE = 6'd2;

  // ADVANCE
  // Reset holds the clock gates open, so that the registers behind them also
  // see clock edges while reset is low. A simulation that starts with reset
  // already low gives their asynchronous reset no falling edge, and would
  // otherwise keep their power-on values through reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b1;
    end else begin
      advance <= fifo_free >= STALL_FREE;
    end
  end

  // CONFIGURATION CAPTURE
  // The request toggle is answered by the hclk side once its snapshot is
  // stable. A request is sent only while the last one is answered, so a stale
  // acknowledge after a reset of either side cannot look like an answer.
  typedef enum logic [2:0] {
    CAPTURE_IDLE,
    CAPTURE_REQUEST,
    CAPTURE_WAIT,
    CAPTURE_HOLD,
    CAPTURE_DONE
  } capture_state_t;

  capture_state_t      capture_state;
  logic                ack_synced;
  logic                host_reset_seen;
  logic                host_reset_now;
  logic [1:0]          hold_count;
  logic                capture_start;
  logic                capture_use_reset;
  logic                capture_end;     // a capture that asked the hclk side, or met hresetn, ends
  logic                reuse_open;      // the last capture ended fewer than REUSE_CYCLES cycles ago
  logic                reuse_clean;     // and the core has not seen hresetn since
  logic                reuse_reset;     // the frame taken now takes the reset values at once
  logic [5:0]          reuse_age;
  logic                frame_enable;
  logic [SIZE_BITS-1:0] in_width;
  logic [SIZE_BITS-1:0] in_height;
  logic [DISPARITY_BITS-1:0] in_disp_max;
  logic [3:0]          in_uniqueness;

  dse_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (ack_synced)
  );

  assign host_reset_now = host_reset_seen | ~host_reset_n;
  assign capture_start = (capture_state == CAPTURE_IDLE) & pixel_valid & pixel_sof & ~pixel_reset;

  always_comb begin
    capture_use_reset = 1'b0;
    if ((capture_state == CAPTURE_REQUEST) || (capture_state == CAPTURE_WAIT)) begin
      capture_use_reset = host_reset_now;
    end else if ((capture_state == CAPTURE_HOLD) && (hold_count == 2'd0)) begin
      capture_use_reset = host_reset_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_IDLE;
      cfg_req <= 1'b0;
      host_reset_seen <= 1'b0;
      hold_count <= 2'd0;
    end else if (pixel_reset) begin
      capture_state <= CAPTURE_IDLE;
    end else begin
      case (capture_state)
        CAPTURE_IDLE: begin
          if (capture_start) begin
            host_reset_seen <= ~host_reset_n;
            if (reuse_open) begin
              capture_state <= CAPTURE_DONE;
            end else begin
              capture_state <= CAPTURE_REQUEST;
            end
          end
        end
        CAPTURE_REQUEST: begin
          host_reset_seen <= host_reset_now;
          if (capture_use_reset) begin
            capture_state <= CAPTURE_DONE;
          end else if (ack_synced == cfg_req) begin
            cfg_req <= ~cfg_req;
            capture_state <= CAPTURE_WAIT;
          end
        end
        CAPTURE_WAIT: begin
          host_reset_seen <= host_reset_now;
          if (capture_use_reset) begin
            capture_state <= CAPTURE_DONE;
          end else if (ack_synced == cfg_req) begin
            hold_count <= 2'd2;
            capture_state <= CAPTURE_HOLD;
          end
        end
        CAPTURE_HOLD: begin
          host_reset_seen <= host_reset_now;
          hold_count <= hold_count - 2'd1;
          if (hold_count == 2'd0) begin
            capture_state <= CAPTURE_DONE;
          end
        end
        default: begin
          if (pixel_pop) begin
            capture_state <= CAPTURE_IDLE;
          end
        end
      endcase
    end
  end

  // The snapshot is sampled once the acknowledge shows it stable, and is
  // replaced by the reset values when hresetn was seen during the capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_enable <= 1'b0;
      in_width <= WIDTH_RESET;
      in_height <= HEIGHT_RESET;
      in_disp_max <= DISP_MAX_RESET;
      in_uniqueness <= UNIQUENESS_RESET;
    end else if (capture_use_reset || reuse_reset) begin
      frame_enable <= 1'b0;
      in_width <= WIDTH_RESET;
      in_height <= HEIGHT_RESET;
      in_disp_max <= DISP_MAX_RESET;
      in_uniqueness <= UNIQUENESS_RESET;
    end else if ((capture_state == CAPTURE_WAIT) && (ack_synced == cfg_req)) begin
      frame_enable <= cfg_enable;
      in_width <= cfg_width;
      in_height <= cfg_height;
      in_disp_max <= cfg_disp_max;
      in_uniqueness <= cfg_uniqueness;
    end
  end

  // CAPTURE REUSE
  // The core takes nothing from the pixel FIFO while a pix_sof waits for its
  // capture, and two captures back to back would fill it. A frame taken
  // within 48 cycles after the end of a capture therefore asks nothing of the
  // hclk side: it keeps that capture's values, or takes the reset values if
  // the core has seen hresetn since, and its capture ends at the take. The
  // values kept are younger than the 1 us that a write is given before a
  // frame, and a write that the reset values leave out came after that
  // hresetn, less than 1 us before the frame.
  localparam logic [5:0] REUSE_CYCLES = 6'd48;

  assign capture_end = capture_use_reset | ((capture_state == CAPTURE_HOLD) & (hold_count == 2'd0));
  assign reuse_open = reuse_age != REUSE_CYCLES;
  assign reuse_reset = capture_start & reuse_open & ~(reuse_clean & host_reset_n);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reuse_clean <= 1'b0;
      reuse_age <= REUSE_CYCLES;
    end else if (capture_end) begin
      reuse_clean <= ~host_reset_now;
      reuse_age <= '0;
    end else begin
      if (!host_reset_n) begin
        reuse_clean <= 1'b0;
      end
      if (reuse_open) begin
        reuse_age <= reuse_age + 1'b1;
      end
    end
  end

  // FRAME INPUT
  // The head pixel's line and column follow from the last pixel taken. A
  // frame's pix_sof stays at the head until its configuration is captured.
  logic                     in_taking;       // an enabled frame has lines still to come
  logic [SIZE_BITS-1:0]     in_line;
  logic [SIZE_BITS-1:0]     in_column;
  logic [SIZE_BITS-1:0]     head_line;
  logic [SIZE_BITS-1:0]     head_column;
  logic                     head_wanted;
  logic                     frame_opening;
  logic                     feed;
  logic                     input_cut;
  logic [SEQUENCE_BITS-1:0] census_started;  // census rows begun since reset
  logic                     census_complete; // the latest census row is complete
  logic                     row_begins;
  logic                     row_completes;
  logic                     line_begun;      // the line being taken has begun its census row
  logic                     short_ends;      // a line in the window ended before pixel 4
  logic                     census_advance;

  assign frame_opening = (capture_state == CAPTURE_DONE) & frame_enable;

  always_comb begin
    if (frame_opening) begin
      head_line = '0;
      head_column = '0;
    end else if (pixel_sol) begin
      head_line = (in_line == in_height) ? in_line : in_line + 1'b1;
      head_column = '0;
    end else begin
      head_line = in_line;
      head_column = (in_column == in_width) ? in_column : in_column + 1'b1;
    end
  end

  assign head_wanted = (in_taking | frame_opening) & (head_line < in_height) & (head_column < in_width);

  always_comb begin
    pixel_pop = 1'b0;
    feed = 1'b0;
    if (pixel_valid && !pixel_reset) begin
      if (capture_state == CAPTURE_DONE) begin
        feed = frame_enable & census_ready;
        pixel_pop = ~frame_enable | census_ready;
      end else if ((capture_state == CAPTURE_IDLE) && !pixel_sof) begin
        feed = head_wanted & census_ready;
        pixel_pop = ~head_wanted | census_ready;
      end
    end
  end

  assign census_valid = feed;
  assign census_column = head_column[COLUMN_BITS-1:0];
  assign census_window = head_line >= SIZE_BITS'(4);

  // A census row gets the next sequence number when its first census is
  // due (pixel 4), and rows alternate between the banks by that number,
  // across frame boundaries as well.
  assign census_bank = census_started[0] ^ (head_column != SIZE_BITS'(4));
  assign row_begins = feed & census_window & (head_column == SIZE_BITS'(4));
  assign row_completes = feed & census_window & (head_column == in_width - 1'b1);

  // A line of fewer than five pixels begins no census. Its census row is
  // counted when the next line starts, so that later rows keep their own
  // sequence numbers.
  assign short_ends = feed & pixel_sol & in_taking & ~frame_opening & (in_line >= SIZE_BITS'(4)) & ~line_begun;
  assign census_advance = row_begins | short_ends;
  assign input_cut = in_taking & (capture_start | pixel_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_taking <= 1'b0;
      in_line <= '0;
      in_column <= '0;
      census_started <= '0;
      census_complete <= 1'b0;
      line_begun <= 1'b0;
    end else begin
      if (input_cut) begin
        in_taking <= 1'b0;
      end else if (frame_opening && pixel_pop) begin
        in_taking <= 1'b1;
      end else if (feed && (head_line == in_height - 1'b1) && (head_column == in_width - 1'b1)) begin
        in_taking <= 1'b0;
      end
      if (pixel_pop && (in_taking || frame_opening)) begin
        in_line <= head_line;
        in_column <= head_column;
      end
      if (census_advance) begin
        census_started <= census_started + 1'b1;
        census_complete <= 1'b0;
      end else if (row_completes) begin
        census_complete <= 1'b1;
      end
      if (row_begins) begin
        line_begun <= 1'b1;
      end else if (feed && (head_column == '0)) begin
        line_begun <= 1'b0;
      end
    end
  end

  // BANK TIMING
  // Each bank's timer runs from the completion of the census row it holds.
  // A is read from it when the row two later begins in the same frame.
  logic [TIME_BITS-1:0] bank_timer [2];
  logic [1:0]           bank_timed;
  logic [TIME_BITS-1:0] bank_time;        // A
  logic                 bank_time_known;
  logic                 frame_begin;       // the output side starts a frame

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_timer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_timer[bank] <= '0;
        bank_timed[bank] <= 1'b0;
      end else begin
        if (row_completes && (census_started[0] != bank[0])) begin
          bank_timer[bank] <= '0;
        end else if (bank_timer[bank] != '1) begin
          bank_timer[bank] <= bank_timer[bank] + 1'b1;
        end
        if (row_completes && (census_started[0] != bank[0])) begin
          bank_timed[bank] <= 1'b1;
        end else if (capture_start || (census_advance && (census_started[0] == bank[0]))) begin
          bank_timed[bank] <= 1'b0;
        end
      end
    end
  end

  // A frame may come with another line period, so the interval is measured
  // afresh in every frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_time <= '0;
      bank_time_known <= 1'b0;
    end else if (frame_begin) begin
      bank_time_known <= 1'b0;
    end else if (row_begins && bank_timed[census_started[0]]) begin
      bank_time <= bank_timer[census_started[0]];
      bank_time_known <= 1'b1;
    end
  end

  // FRAMES
  // A captured frame waits as pending until the output side starts it. The
  // frame being sent is cut when its input is cut, or when a frame is
  // captured while the one before it has not been started.
  logic                      pending;
  logic [SEQUENCE_BITS-1:0]  pending_sequence;
  logic                      out_active;
  logic                      out_cut;
  logic [SIZE_BITS-1:0]      out_width;
  logic [SIZE_BITS-1:0]      out_height;
  logic [DISPARITY_BITS-1:0] out_disp_max;
  logic [PASS_BITS-1:0]      out_last_pass;
  logic [PASS_BITS-1:0]      in_last_pass;
  logic                      frame_end;

  always_comb begin
    in_last_pass = '0;
    for (int pass = 1; pass < PASSES; pass++) begin
      if (SIZE_BITS'(in_disp_max) >= SIZE_BITS'(STRIP * pass)) begin
        in_last_pass = PASS_BITS'(pass);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_sequence <= '0;
      out_active <= 1'b0;
      out_cut <= 1'b0;
    end else begin
      if (frame_opening && pixel_pop) begin
        pending <= 1'b1;
        pending_sequence <= census_started;
      end else if (capture_start || input_cut || frame_begin) begin
        pending <= 1'b0;
      end
      if (frame_begin) begin
        out_active <= 1'b1;
        out_cut <= input_cut;  // a cut in this cycle belongs to the frame begun
      end else if (frame_end) begin
        out_active <= 1'b0;
      end else if (out_active && ((input_cut && !pending) || (capture_start && pending))) begin
        out_cut <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_width <= WIDTH_RESET;
      out_height <= HEIGHT_RESET;
      out_disp_max <= DISP_MAX_RESET;
      out_last_pass <= PASS_BITS'(PASSES - 1);
      uniqueness <= UNIQUENESS_RESET;
    end else if (frame_begin) begin
      out_width <= in_width;
      out_height <= in_height;
      out_disp_max <= in_disp_max;
      out_last_pass <= in_last_pass;
      uniqueness <= in_uniqueness;
    end
  end

  // ROWS AND PASSES
  typedef enum logic [1:0] {
    ROW_IDLE,
    PASS_START,
    PASS_STREAM,
    PASS_DRAIN
  } row_state_t;

  row_state_t               row_state;
  logic [SIZE_BITS-1:0]     out_row;
  logic [SEQUENCE_BITS-1:0] out_sequence;      // census row of the next searched row
  logic                     row_searched;      // the current row is searched, not sent invalid
  logic                     row_counted;       // the current row holds a census row
  logic                     row_aborted;
  logic                     emit_pass;
  logic [PASS_BITS-1:0]     pass_index;
  logic [SIZE_BITS-1:0]     column;            // next column to stream
  logic [SIZE_BITS:0]       target_column;     // column - pass_base, may be negative
  logic [FLIGHT_BITS-1:0]   in_flight;
  logic                     tracker_busy;
  logic [TIME_BITS-1:0]     row_timer;
  logic [TIME_BITS-1:0]     row_time;          // E
  logic                     row_time_known;
  logic                     drop;

  logic [SEQUENCE_BITS-1:0] census_lead;       // census rows begun since the next searched row
  logic                     row_border;
  logic                     row_lost;
  logic                     turn_lost;
  logic                     row_settled;       // the turn flags belong to out_row
  logic                     row_ready;
  logic                     row_late;
  logic [TIME_BITS:0]       row_estimate;
  logic                     row_reading;
  logic                     row_overrun;
  logic                     turn;
  logic                     turn_skip;
  logic                     turn_search;
  logic                     pass_done;
  logic                     next_pass_empty;
  logic [PASS_BITS-1:0]     next_pass;
  logic [DISPARITY_BITS-1:0] next_base;
  logic                     stream_slot;
  logic                     stream_end;
  logic                     s0_slot;           // issue register S0, read by the abort
  logic                     s0_pass_start;
  logic                     s0_ref_read;
  logic                     s0_tgt_read;
  logic [SIZE_BITS-1:0]     s0_column;

  // Row y + 2 begins in the bank of row y, so row y is lost once three
  // census rows have begun from it, and complete once the next has begun or
  // its last pixel has been taken.
  assign census_lead = census_started - out_sequence;
  assign row_lost = census_lead >= SEQUENCE_BITS'(3);
  assign row_estimate = {1'b0, bank_timer[out_sequence[0]]} + {1'b0, row_time};

  // The turn decides from flags one cycle old, to keep the subtract and
  // the adder out of the row control, and so waits one idle cycle after the
  // row changes. A row lost in that cycle is caught as an overrun, which
  // uses row_lost directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_settled <= 1'b0;
      row_border <= 1'b0;
      turn_lost <= 1'b0;
      row_ready <= 1'b0;
      row_late <= 1'b0;
    end else begin
      row_settled <= (row_state == ROW_IDLE) & ~frame_begin;
      row_border <= (out_row < SIZE_BITS'(2)) | (out_row >= out_height - SIZE_BITS'(2));
      turn_lost <= row_lost;
      row_ready <= (census_lead >= SEQUENCE_BITS'(2)) | ((census_lead == SEQUENCE_BITS'(1)) & census_complete);
      row_late <= bank_time_known & row_time_known & (row_estimate > {1'b0, bank_time});
    end
  end

  assign turn = (row_state == ROW_IDLE) & row_settled & out_active & ~out_cut & (out_row != out_height) & ~tracker_busy;
  assign turn_skip = turn & (row_border | turn_lost | (row_ready & row_late));
  assign turn_search = turn & ~row_border & ~turn_lost & row_ready & ~row_late;
  assign frame_begin = (row_state == ROW_IDLE) & ~out_active & pending;
  assign frame_end = (row_state == ROW_IDLE) & out_active & (out_cut | (out_row == out_height)) & ~tracker_busy;

  // The search of a row reads its bank until the last slot of its last pass
  // is issued. Once the row two later begins there, the search is dropped.
  assign row_reading = row_searched & ~row_aborted & ((row_state == PASS_START) | (row_state == PASS_STREAM) | ((row_state == PASS_DRAIN) & (~emit_pass | s0_ref_read | s0_tgt_read)));
  assign row_overrun = row_reading & row_lost;

  assign stream_slot = advance & (row_state == PASS_STREAM) & ~(row_aborted & ~emit_pass);
  assign stream_end = column == last_column;
  assign pass_done = (row_state == PASS_DRAIN) & (in_flight == '0);

  // Passes whose strip starts beyond the row stream nothing and are left out.
  logic [SIZE_BITS-1:0] following_base;

  assign following_base = SIZE_BITS'(STRIP) * SIZE_BITS'(pass_index + 1'b1);
  assign next_pass_empty = following_base > last_column;
  assign next_pass = ((pass_index + 1'b1 == out_last_pass) || next_pass_empty) ? out_last_pass : pass_index + 1'b1;
  assign next_base = DISPARITY_BITS'(SIZE_BITS'(STRIP) * SIZE_BITS'(next_pass));

  assign drop = (turn_skip & ~row_border) | row_overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_state <= ROW_IDLE;
      out_row <= '0;
      out_sequence <= '0;
      row_searched <= 1'b0;
      row_counted <= 1'b0;
      row_aborted <= 1'b0;
      emit_pass <= 1'b0;
      pass_index <= '0;
      pass_base <= '0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
      column <= '0;
      target_column <= '0;
      valid_limit <= '0;
      row_first <= 1'b0;
      pass_begin <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      pass_begin <= 1'b0;
      if (drop) begin
        drop_event <= ~drop_event;
      end
      if (frame_begin) begin
        out_row <= '0;
        out_sequence <= pending_sequence;
      end
      if (row_overrun) begin
        row_aborted <= 1'b1;
        valid_limit <= s0_slot ? s0_column : column;
      end

      case (row_state)
        ROW_IDLE: begin
          row_first <= out_row == '0;
          row_counted <= ~row_border;
          row_aborted <= 1'b0;
          pass_begin <= turn_skip | turn_search;
          if (turn_skip) begin
            // One pass of invalid words, with no reads.
            row_searched <= 1'b0;
            emit_pass <= 1'b1;
            pass_base <= '0;
            pass_first <= 1'b1;
            pass_last <= 1'b1;
            column <= '0;
            target_column <= '0;
            valid_limit <= '0;
            row_state <= PASS_START;
          end else if (turn_search) begin
            row_searched <= 1'b1;
            emit_pass <= out_last_pass == '0;
            pass_index <= '0;
            pass_base <= '0;
            pass_first <= 1'b1;
            pass_last <= out_last_pass == '0;
            column <= '0;
            target_column <= '0;
            valid_limit <= '1;
            row_state <= PASS_START;
          end
        end
        PASS_START: begin
          if (advance) begin
            row_state <= PASS_STREAM;
          end
        end
        PASS_STREAM: begin
          if (row_aborted && !emit_pass) begin
            row_state <= PASS_DRAIN;
          end else if (stream_slot) begin
            column <= column + 1'b1;
            target_column <= target_column + 1'b1;
            if (stream_end) begin
              row_state <= PASS_DRAIN;
            end
          end
        end
        default: begin
          if (pass_done) begin
            if (emit_pass) begin
              out_row <= out_row + 1'b1;
              if (row_counted) begin
                out_sequence <= out_sequence + 1'b1;
              end
              row_state <= ROW_IDLE;
            end else if (row_aborted) begin
              // The rest of the row goes out invalid in one more pass.
              row_searched <= 1'b0;
              emit_pass <= 1'b1;
              pass_base <= '0;
              pass_first <= 1'b1;
              pass_last <= 1'b1;
              column <= '0;
              target_column <= '0;
              valid_limit <= '0;
              pass_begin <= 1'b1;
              row_state <= PASS_START;
            end else begin
              emit_pass <= next_pass == out_last_pass;
              pass_index <= next_pass;
              pass_base <= next_base;
              pass_first <= 1'b0;
              pass_last <= next_pass == out_last_pass;
              column <= (next_pass == out_last_pass) ? '0 : SIZE_BITS'(next_base);
              target_column <= (next_pass == out_last_pass) ? -(SIZE_BITS+1)'(next_base) : '0;
              pass_begin <= 1'b1;
              row_state <= PASS_START;
            end
          end
        end
      endcase
    end
  end

  assign pass_column = column;
  assign last_column = out_width + 1'b1;
  assign read_bank = out_sequence[0];

  // VALID TAPS
  // Slice s covers disparities pass_base + 32 s to pass_base + 32 s + 31.
  // Taps above DISP_MAX are invalid.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_valid_taps
    logic [SIZE_BITS:0] remaining;  // DISP_MAX + 1 less the slice's first disparity, may be negative

    assign remaining = (SIZE_BITS+1)'(out_disp_max) + (SIZE_BITS+1)'(1) - (SIZE_BITS+1)'(pass_base) - (SIZE_BITS+1)'(SLICE_DISPARITIES * slice);

    always_ff @(posedge clk) begin
      if (remaining[SIZE_BITS] || (remaining == '0)) begin
        valid_taps[slice] <= '0;
      end else if (remaining >= (SIZE_BITS+1)'(SLICE_DISPARITIES)) begin
        valid_taps[slice] <= TAP_COUNT_BITS'(SLICE_DISPARITIES);
      end else begin
        valid_taps[slice] <= TAP_COUNT_BITS'(remaining);
      end
    end
  end

  // ISSUE
  // S0 holds the slot whose census is read in the next advance cycle. Two
  // more registers carry its control past the macro and the pin register.
  logic [1:0] delay_slot;
  logic [1:0] delay_pass_start;
  logic [1:0] delay_ref_valid;
  logic [1:0] delay_tgt_valid;
  logic       census_reads;
  logic       ref_exists;
  logic       tgt_exists;

  assign census_reads = row_searched & ~row_aborted;
  assign ref_exists = (column >= SIZE_BITS'(2)) & (column <= out_width - SIZE_BITS'(3));
  assign tgt_exists = ~target_column[SIZE_BITS] & (target_column[SIZE_BITS-1:0] >= SIZE_BITS'(2)) & (target_column[SIZE_BITS-1:0] <= out_width - SIZE_BITS'(3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_slot <= 1'b0;
      s0_pass_start <= 1'b0;
      s0_ref_read <= 1'b0;
      s0_tgt_read <= 1'b0;
      delay_slot <= '0;
      delay_pass_start <= '0;
      delay_ref_valid <= '0;
      delay_tgt_valid <= '0;
    end else if (advance) begin
      s0_slot <= stream_slot;
      s0_pass_start <= row_state == PASS_START;
      s0_ref_read <= stream_slot & census_reads & ref_exists;
      s0_tgt_read <= stream_slot & census_reads & tgt_exists;
      delay_slot <= {delay_slot[0], s0_slot};
      delay_pass_start <= {delay_pass_start[0], s0_pass_start};
      delay_ref_valid <= {delay_ref_valid[0], ref_read};
      delay_tgt_valid <= {delay_tgt_valid[0], tgt_read};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s0_column <= column;
      ref_read_column <= column[COLUMN_BITS-1:0];
      tgt_read_column <= target_column[COLUMN_BITS-1:0];
    end
  end

  // A read still waiting in S0 when its row is dropped is not issued.
  assign ref_read = s0_ref_read & ~row_aborted;
  assign tgt_read = s0_tgt_read & ~row_aborted;

  assign slot = delay_slot[1];
  assign pass_start = delay_pass_start[1];
  assign ref_valid = delay_ref_valid[1];
  assign tgt_valid = delay_tgt_valid[1];

  // SLOTS IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + FLIGHT_BITS'(stream_slot) - FLIGHT_BITS'(slot_retired);
    end
  end

  // POST-PROCESSING TRACKER
  // The last word of a row is written to the output FIFO two advance cycles
  // after it leaves the merge. E ends there.
  logic [1:0] tracker_eol;
  logic [1:0] tracker_measured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_eol <= '0;
      tracker_measured <= '0;
    end else if (advance) begin
      tracker_eol <= {tracker_eol[0], word_eol};
      tracker_measured <= {tracker_measured[0], word_eol & row_searched & ~row_aborted};
    end
  end

  assign tracker_busy = |tracker_eol;

  // ROW TIME
  // E counts only the cycles in which the pipeline advances, so that a
  // receiver stall after a row's last read does not make later rows late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_timer <= '0;
      row_time <= '0;
      row_time_known <= 1'b0;
    end else begin
      if (turn_search) begin
        row_timer <= '0;
      end else if (advance && (row_timer != '1)) begin
        row_timer <= row_timer + 1'b1;
      end
      if (frame_begin) begin
        row_time_known <= 1'b0;
      end else if (advance && tracker_measured[1]) begin
        row_time <= row_timer;
        row_time_known <= 1'b1;
      end
    end
  end

  // FRAME ACTIVE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else begin
      frame_active <= in_taking | pending | out_active;
    end
  end

endmodule
