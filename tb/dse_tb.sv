// Self-checking testbench of dse_top against the reference model's expected disparity words.
module dse_tb;

  // CLOCKS AND RESETS
  localparam real PIXEL_PERIOD = 26.936;
  localparam real BUS_PERIOD = 16.666;
  localparam real WATCHDOG_NS = 4.0e6;
  localparam real LONG_WATCHDOG_NS = 1.0e8;  // the DROP_COUNT hold by real drops, outside the signoff bench
  localparam real CAPTURE_WATCHDOG_NS = 1.2e7;  // the capture run's 60 trials of up to five lines of 1,024 pairs

  // Processes started from initial blocks drive 1 ns after an edge and sample outputs 1 ns later. The
  // simulator runs nonblocking assignments in initial blocks as blocking ones, so driving on the edge would race.
  localparam real SKEW = 1.0;

  real core_period;
  logic clk_core;
  logic clk_pix;
  logic hclk;
  logic rst_core_n;
  logic rst_pix_n;
  logic hresetn;

  // DESIGN PORTS
  logic pix_valid;
  logic pix_sof;
  logic pix_sol;
  logic [7:0] pix_ref;
  logic [7:0] pix_tgt;
  logic disp_valid;
  logic disp_ready;
  logic [15:0] disp_data;
  logic disp_sof;
  logic disp_eol;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Another slave's wait state, seen by this slave as hready low.
  logic bus_hold;

  assign hready = hreadyout & ~bus_hold;

  dse_top dut (
    .clk_pix    (clk_pix),
    .rst_pix_n  (rst_pix_n),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_sol    (pix_sol),
    .pix_ref    (pix_ref),
    .pix_tgt    (pix_tgt),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_data  (disp_data),
    .disp_sof   (disp_sof),
    .disp_eol   (disp_eol),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    core_period = 8.474;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    #1.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_pix = 1'b0;
    #5.9;
    forever #(PIXEL_PERIOD / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    hclk = 1'b0;
    #3.7;
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  longint core_cycles;

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // REPORTING
  int errors;
  int printed;

  function automatic void complain(input string text);
    errors++;
    if (printed < 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, text);
      printed++;
    end
  endfunction

  task automatic finish_now(input string reason);
    if (reason != "") complain(reason);
    $display("%0d errors", errors);
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #1;
    if (test_name == "drop_wrap") #(LONG_WATCHDOG_NS);
    else if (test_name == "capture") #(CAPTURE_WATCHDOG_NS);
    else #(WATCHDOG_NS);
    finish_now("watchdog: the run did not finish");
  end

  // CASE FILES
  localparam int TABLE_WORDS = 1024;
  localparam int DATA_WORDS = 1 << 16;
  localparam int FIELDS = 9;
  localparam int F_WIDTH = 0;
  localparam int F_HEIGHT = 1;
  localparam int F_DISP_MAX = 2;
  localparam int F_UNIQUENESS = 3;
  localparam int F_ENABLE = 4;
  localparam int F_LINE = 5;
  localparam int F_VBLANK = 6;
  localparam int F_PIXELS = 7;
  localparam int F_EXPECT = 8;
  localparam logic [15:0] INVALID = 16'h8000;

  logic [31:0] frame_table [0:TABLE_WORDS-1];
  logic [15:0] pixel_words [0:DATA_WORDS-1];
  logic [15:0] expect_words [0:DATA_WORDS-1];
  string test_name;
  int frame_count;

  function automatic int field(input int frame, input int index);
    return int'(frame_table[1 + FIELDS * frame + index]);
  endfunction

  function automatic logic [15:0] expected_word(input int frame, input int row, input int column);
    return expect_words[field(frame, F_EXPECT) + row * field(frame, F_WIDTH) + column];
  endfunction

  function automatic real line_ns(input int frame);
    return field(frame, F_LINE) * PIXEL_PERIOD;
  endfunction

  function automatic real frame_ns(input int frame);
    return (field(frame, F_VBLANK) + field(frame, F_HEIGHT) * field(frame, F_LINE)) * PIXEL_PERIOD;
  endfunction

  // Time for a frame's output to drain once its last line is in, with room for a slow receiver.
  function automatic real drain_ns(input int frame);
    return 6.0 * line_ns(frame) + 20000.0;
  endfunction

  // REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] WIDTH = 12'h008;
  localparam logic [11:0] HEIGHT = 12'h00C;
  localparam logic [11:0] DISP_MAX = 12'h010;
  localparam logic [11:0] UNIQUENESS = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] DROP_COUNT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4453_4531;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int COUNT_HOLD = 65535;
  // A stall begun when the receiver has taken 457 words of a row halts the pipeline on the target read of column
  // 512 (found by sweeping the start with the row store's half select left running through stalls). The stalls
  // start at words 449 to 464, to leave room for a few cycles' change on either side.
  localparam int HALF_STALL_COLUMN = 449;

  // DROP COUNT BOOKKEEPING
  int drops_read;        // sum of every DROP_COUNT read that the slave accepted
  int drops_checked;     // drops_read when the rows seen dropped were last compared with it
  int drops_since_core;  // drops read since rst_core_n last cleared the drop toggle
  bit count_held;

  function automatic void count_read(input logic [31:0] data);
    if (data[31:16] != 16'd0) complain($sformatf("DROP_COUNT reads 0x%08h", data));
    drops_read += int'(data[15:0]);
    drops_since_core += int'(data[15:0]);
    if (int'(data[15:0]) == COUNT_HOLD) count_held = 1'b1;
  endfunction

  // AHB-LITE BUS FUNCTIONAL MODEL
  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [2:0] burst;
    logic [31:0] wdata;
    bit stalled;          // shown with hready low, then withdrawn
    bit error;            // ERROR response expected
    bit check;            // compare read data
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] rdata;
    real sampled_ns;      // when rdata was sampled
  } bus_op_t;

  bus_op_t bus_ops[$];
  bit bus_wait_free;  // every response in exactly the cycles that the interface gives

  function automatic bus_op_t transfer(input logic [11:0] address, input bit write, input logic [31:0] data = 0,
                                       input bit error = 0, input logic [2:0] size = 3'd2);
    bus_op_t op;
    op.select = 1'b1;
    op.trans = NONSEQ;
    op.write = write;
    op.address = address;
    op.size = size;
    op.burst = 3'($urandom_range(7, 0));
    op.wdata = data;
    op.stalled = 1'b0;
    op.error = error;
    op.check = 1'b0;
    op.expected = 32'd0;
    op.mask = 32'hFFFF_FFFF;
    op.rdata = 32'd0;
    op.sampled_ns = 0.0;
    return op;
  endfunction

  function automatic void queue_write(input logic [11:0] address, input logic [31:0] data, input bit error = 0,
                                      input logic [2:0] size = 3'd2);
    bus_ops.push_back(transfer(address, 1'b1, data, error, size));
  endfunction

  function automatic void queue_read(input logic [11:0] address, input logic [31:0] expected,
                                     input logic [31:0] mask = 32'hFFFF_FFFF, input bit error = 0,
                                     input logic [2:0] size = 3'd2);
    bus_op_t op = transfer(address, 1'b0, 32'($urandom), error, size);
    op.check = !error;
    op.expected = expected;
    op.mask = mask;
    bus_ops.push_back(op);
  endfunction

  function automatic void queue_idle(input logic [1:0] trans, input bit select, input logic [11:0] address,
                                     input bit write);
    bus_op_t op = transfer(address, write, 32'($urandom));
    op.trans = trans;
    op.select = select;
    bus_ops.push_back(op);
  endfunction

  function automatic bit is_transfer(input bus_op_t op);
    return op.select && op.trans[1] && !op.stalled;
  endfunction

  function automatic int present(input int index);
    if (index < bus_ops.size()) begin
      hsel = bus_ops[index].select;
      haddr = bus_ops[index].address;
      htrans = bus_ops[index].trans;
      hwrite = bus_ops[index].write;
      hsize = bus_ops[index].size;
      hburst = bus_ops[index].burst;
      hprot = 4'($urandom);
      bus_hold = bus_ops[index].stalled;
      return index;
    end
    hsel = 1'b0;
    haddr = 12'($urandom);
    htrans = IDLE;
    hwrite = 1'($urandom);
    hsize = 3'd2;
    bus_hold = 1'b0;
    return -1;
  endfunction

  function automatic string describe(input bus_op_t op);
    return $sformatf("%s 0x%03h hsize %0d htrans %0d", op.write ? "write" : "read", op.address, op.size, op.trans);
  endfunction

  // A word write to WIDTH or HEIGHT takes one wait state for its range check.
  function automatic int expected_cycles(input bus_op_t op);
    int cycles;
    cycles = op.error ? 2 : 1;
    if (op.write && op.size == 3'd2 && (op.address == 12'h008 || op.address == 12'h00C)) cycles++;
    return cycles;
  endfunction

  // Runs bus_ops back to back, each address phase in the data phase of the one before.
  task automatic bus_execute(input bit release_reset = 1'b0);
    int next;
    int address_op;
    int data_op;
    int data_cycles;
    bit error_first;
    bit seen_ready;
    bit seen_resp;
    logic [31:0] seen_data;
    real seen_ns;
    bit seen_hold;

    next = 0;
    data_op = -1;
    data_cycles = 0;
    error_first = 1'b0;
    @(posedge hclk);
    #(SKEW);
    if (release_reset) hresetn = 1'b1;
    address_op = present(next);
    next++;
    #(SKEW);
    seen_ready = hreadyout;
    seen_resp = hresp;
    seen_data = hrdata;
    seen_ns = $realtime;
    seen_hold = bus_hold;
    while (address_op >= 0 || data_op >= 0) begin
      @(posedge hclk);
      #(SKEW);

      // data phase
      if (data_op >= 0) begin
        data_cycles++;
        if (seen_ready) begin
          if (bus_ops[data_op].error) begin
            if (!seen_resp || !error_first)
              complain($sformatf("%s: no two-cycle ERROR response", describe(bus_ops[data_op])));
          end else begin
            if (seen_resp) complain($sformatf("%s: expected OKAY, got ERROR", describe(bus_ops[data_op])));
            if (bus_ops[data_op].check && (seen_data & bus_ops[data_op].mask) != (bus_ops[data_op].expected & bus_ops[data_op].mask))
              complain($sformatf("%s: read 0x%08h, expected 0x%08h", describe(bus_ops[data_op]), seen_data,
                                 bus_ops[data_op].expected & bus_ops[data_op].mask));
          end
          if (bus_wait_free && data_cycles != expected_cycles(bus_ops[data_op]))
            complain($sformatf("%s: answered after %0d cycles, not %0d", describe(bus_ops[data_op]), data_cycles,
                               expected_cycles(bus_ops[data_op])));
          if (!seen_resp && !bus_ops[data_op].write && bus_ops[data_op].address == DROP_COUNT) count_read(seen_data);
          bus_ops[data_op].rdata = seen_data;
          bus_ops[data_op].sampled_ns = seen_ns;
          data_op = -1;
        end else if (seen_resp) begin
          error_first = 1'b1;
          if (!bus_ops[data_op].error) complain($sformatf("%s: unexpected ERROR response", describe(bus_ops[data_op])));
        end else if (error_first) begin
          complain($sformatf("%s: ERROR response not held for its second cycle", describe(bus_ops[data_op])));
        end
        if (data_cycles > 8) finish_now("the slave kept hreadyout low");
      end else if (!seen_ready || seen_resp) begin
        complain($sformatf("hreadyout %0d hresp %0d in a data phase with no transfer", seen_ready, seen_resp));
      end

      // address phase
      if (address_op >= 0 && bus_ops[address_op].stalled) begin
        address_op = present(next);
        next++;
      end else if (seen_ready && !seen_hold) begin
        if (address_op >= 0 && is_transfer(bus_ops[address_op])) begin
          data_op = address_op;
          data_cycles = 0;
          error_first = 1'b0;
          hwdata = bus_ops[data_op].write ? bus_ops[data_op].wdata : 32'($urandom);
        end else begin
          hwdata = 32'($urandom);
        end
        address_op = present(next);
        next++;
      end

      #(SKEW);
      seen_ready = hreadyout;
      seen_resp = hresp;
      seen_data = hrdata;
      seen_ns = $realtime;
      seen_hold = bus_hold;
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bus_ops.delete();
    queue_read(address, 32'd0, 32'd0);
    bus_execute();
    data = bus_ops[0].rdata;
  endtask

  // Pulses hresetn while a write is offered, checks the idle response, then releases it in step with hclk
  // and runs bus_ops from the first cycle after the release.
  task automatic bus_reset(input int cycles);
    @(posedge hclk);
    #(BUS_PERIOD * 0.3);
    hresetn = 1'b0;
    hsel = 1'b1;
    haddr = WIDTH;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    hwdata = 32'd100;
    repeat (cycles) begin
      @(posedge hclk);
      #(2.0 * SKEW);
      if (hreadyout !== 1'b1 || hrdata !== 32'd0 || hresp !== 1'b0)
        complain($sformatf("during hresetn: hreadyout %0d hrdata 0x%08h hresp %0d", hreadyout, hrdata, hresp));
    end
    bus_execute(1'b1);
  endtask

  task automatic program_frame(input int frame);
    bus_ops.delete();
    queue_write(WIDTH, field(frame, F_WIDTH));
    queue_write(HEIGHT, field(frame, F_HEIGHT));
    queue_write(DISP_MAX, field(frame, F_DISP_MAX));
    queue_write(UNIQUENESS, field(frame, F_UNIQUENESS));
    queue_write(CTRL, field(frame, F_ENABLE));
    queue_read(WIDTH, field(frame, F_WIDTH));
    queue_read(HEIGHT, field(frame, F_HEIGHT));
    queue_read(DISP_MAX, field(frame, F_DISP_MAX));
    queue_read(UNIQUENESS, field(frame, F_UNIQUENESS));
    queue_read(CTRL, field(frame, F_ENABLE));
    bus_execute();
  endtask

  // PIXEL SOURCE
  localparam int SERIALS = 64;
  localparam int STAMP_LINES = 1024;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  int tag_serial;
  int tag_line;
  int tag_column;
  int tag_width;
  bit pixel_abort;
  bit pixels_extra;
  int pixels_lines;
  int extra_lines;
  int short_last;
  int short_line;
  int short_length;
  int pixels_busy;
  int next_serial;
  int sof_count;
  longint census_start [0:SERIALS-1][0:STAMP_LINES-1];  // core cycle at pixel 4 of a line
  longint line_done [0:SERIALS-1][0:STAMP_LINES-1];     // core cycle at the last pixel of a line
  real sof_ns [0:SERIALS-1];                            // when the frame's pix_sof was taken

  task automatic drive_idle();
    pix_valid = 1'b0;
    pix_sof = 1'($urandom);
    pix_sol = 1'($urandom);
    pix_ref = 8'($urandom);
    pix_tgt = 8'($urandom);
    tag_column = -1;
  endtask

  // Sends one frame from the case, vblank idle clocks first. A pixel driven at one clk_pix edge is taken at the next.
  // With pixels_extra set, every line runs eight pixels past WIDTH. Then extra_lines lines of noise follow the
  // last line, which the design must ignore. With pixels_lines set, only that many lines are sent, and with
  // short_last set, the last line stops after that many pixels. Line short_line stops after short_length pixels.
  task automatic send_frame(input int frame, input int serial, input int vblank);
    int width;
    int height;
    int period;
    int base;
    int lines;

    width = field(frame, F_WIDTH);
    height = field(frame, F_HEIGHT);
    period = field(frame, F_LINE);
    base = field(frame, F_PIXELS);
    lines = pixels_lines > 0 ? pixels_lines : height + extra_lines;
    for (int line = 0; line < STAMP_LINES; line++) begin
      census_start[serial % SERIALS][line] = NEVER;
      line_done[serial % SERIALS][line] = NEVER;
    end
    pixels_busy++;
    repeat (vblank) begin
      @(posedge clk_pix);
      #(SKEW);
      drive_idle();
    end
    for (int line = 0; line < lines; line++) begin
      for (int clock = 0; clock < period; clock++) begin
        @(posedge clk_pix);
        #(SKEW);
        if (pixel_abort) begin
          drive_idle();
          pixels_busy--;
          return;
        end
        if (line >= height || (clock >= width && clock < width + 8 && pixels_extra)) begin
          pix_valid = 1'b1;
          pix_sof = 1'b0;
          pix_sol = clock == 0;
          pix_ref = 8'($urandom);
          pix_tgt = 8'($urandom);
          tag_column = -1;
        end else if (clock < width && !(line == height - 1 && short_last > 0 && clock >= short_last) &&
                     !(line == short_line && clock >= short_length)) begin
          pix_valid = 1'b1;
          pix_sof = line == 0 && clock == 0;
          pix_sol = clock == 0;
          pix_ref = pixel_words[base + line * width + clock][15:8];
          pix_tgt = pixel_words[base + line * width + clock][7:0];
          tag_serial = serial;
          tag_line = line;
          tag_column = clock;
          tag_width = width;
        end else begin
          drive_idle();
        end
      end
    end
    pixels_busy--;
  endtask

  // Drives the first pairs of line 0 of a frame, pix_sof on the first, and returns after the last.
  task automatic send_head(input int frame, input int serial, input int pairs);
    int base;
    base = field(frame, F_PIXELS);
    for (int line = 0; line < STAMP_LINES; line++) begin
      census_start[serial % SERIALS][line] = NEVER;
      line_done[serial % SERIALS][line] = NEVER;
    end
    for (int column = 0; column < pairs; column++) begin
      @(posedge clk_pix);
      #(SKEW);
      pix_valid = 1'b1;
      pix_sof = column == 0;
      pix_sol = column == 0;
      pix_ref = pixel_words[base + column][15:8];
      pix_tgt = pixel_words[base + column][7:0];
      tag_serial = serial;
      tag_line = 0;
      tag_column = column;
      tag_width = field(frame, F_WIDTH);
    end
  endtask

  always @(posedge clk_pix) begin
    if (pix_valid && tag_column >= 0 && tag_line < STAMP_LINES) begin
      if (tag_column == 4) census_start[tag_serial % SERIALS][tag_line] <= core_cycles;
      if (tag_column == tag_width - 1) line_done[tag_serial % SERIALS][tag_line] <= core_cycles;
    end
    if (pix_valid && pix_sof) sof_count <= sof_count + 1;
    if (pix_valid && pix_sof && tag_column == 0) sof_ns[tag_serial % SERIALS] <= $realtime;
  end

  // DISPARITY RECEIVER
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam byte ROW_MISSING = 0;
  localparam byte ROW_EXACT = 1;
  localparam byte ROW_DROPPED = 2;
  localparam byte ROW_WRONG = 3;
  localparam byte ROW_LOOSE = 4;

  typedef struct {
    int frame;
    int serial;
  } expectation_t;

  expectation_t expected_frames[$];
  bit judge_core;
  int ready_mode;
  int ready_percent;
  bit ready_force_low;
  int burst_left;
  bit burst_level;
  bit held_pending;
  logic [15:0] held_data;
  bit held_sof;
  bit held_eol;

  bit rx_active;
  int rx_frame;
  int rx_serial;
  int rx_row;
  int rx_column;
  int rx_width;
  int rx_height;
  int rx_words;
  logic [15:0] row_words [0:1023];
  byte row_result [0:SERIALS-1][0:STAMP_LINES-1];
  bit row_blank [0:SERIALS-1][0:STAMP_LINES-1];  // every word of the row invalid
  int loose_serial;
  int loose_row;
  int loose_last;
  real row_first_ns [0:SERIALS-1][0:STAMP_LINES-1];  // transfer of a row's first word
  real row_last_ns [0:SERIALS-1][0:STAMP_LINES-1];   // transfer of a row's last word
  int rows_skipped;
  int cut_serial;
  int cut_least;
  int cut_most;
  int restart_serial;  // a frame that a second disp_sof may start again, once
  int drops_definite;
  int drops_possible;
  longint row_cycles_most;

  function automatic bit next_ready();
    if (ready_force_low) return 1'b0;
    case (ready_mode)
      READY_RANDOM: return $urandom_range(99, 0) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? $urandom_range(64, 1) : $urandom_range(40, 1);
        end
        burst_left--;
        return burst_level;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void expect_frame(input int frame, input int serial);
    expectation_t entry;
    entry.frame = frame;
    entry.serial = serial;
    expected_frames.push_back(entry);
  endfunction

  function automatic void start_frame();
    expectation_t entry;
    if (expected_frames.size() == 0) begin
      complain("disp_sof with no frame expected");
      rx_active = 1'b0;
      return;
    end
    entry = expected_frames.pop_front();
    rx_active = 1'b1;
    rx_frame = entry.frame;
    rx_serial = entry.serial;
    rx_width = field(entry.frame, F_WIDTH);
    rx_height = field(entry.frame, F_HEIGHT);
    rx_row = 0;
    rx_column = 0;
    $display("note %0.1f ns: frame %0d starts, case frame %0d", $realtime, rx_serial, rx_frame);
    for (int row = 0; row < STAMP_LINES; row++) row_result[rx_serial % SERIALS][row] = ROW_MISSING;
  endfunction

  function automatic void end_frame();
    if (rx_row != rx_height) $display("note %0.1f ns: frame %0d ended after %0d of %0d rows", $realtime, rx_serial, rx_row, rx_height);
    rx_active = 1'b0;
  endfunction

  function automatic bit late_row(input int row, input longint accepted);
    longint start;
    if (row + 4 < rx_height) start = census_start[rx_serial % SERIALS][row + 4];
    else start = census_start[(rx_serial + 1) % SERIALS][4];
    return accepted >= start;
  endfunction

  function automatic void finish_row(input longint accepted);
    int first_difference;
    bit tail_invalid;
    bit none_valid;
    bit blank;
    bit searched;
    byte result;
    logic [15:0] expected;
    longint cycles;

    first_difference = -1;
    tail_invalid = 1'b1;
    none_valid = 1'b1;
    blank = 1'b1;
    for (int column = 0; column < rx_width; column++) begin
      expected = expected_word(rx_frame, rx_row, column);
      if (expected != INVALID) none_valid = 1'b0;
      if (row_words[column] != INVALID) blank = 1'b0;
      if (first_difference < 0 && row_words[column] != expected) first_difference = column;
      if (first_difference >= 0 && row_words[column] != INVALID) tail_invalid = 1'b0;
    end
    searched = rx_row >= 2 && rx_row <= rx_height - 3;

    // A dropped or aborted row is right up to some column and invalid after it. A row whose census window met a
    // short line has no defined words.
    if (rx_serial == loose_serial && rx_row >= loose_row && rx_row <= loose_last) begin
      result = ROW_LOOSE;
      drops_possible++;
    end else if (first_difference < 0) begin
      result = ROW_EXACT;
      if (searched && (none_valid || late_row(rx_row, accepted))) drops_possible++;
      if (searched && rx_row + 2 < STAMP_LINES) begin
        cycles = accepted - line_done[rx_serial % SERIALS][rx_row + 2];
        if (cycles > row_cycles_most) row_cycles_most = cycles;
      end
    end else if (searched && tail_invalid) begin
      result = ROW_DROPPED;
      drops_definite++;
      $display("note %0.1f ns: frame %0d row %0d dropped from column %0d%s", $realtime, rx_serial, rx_row,
               first_difference, late_row(rx_row, accepted) ? "" : ", skipped at its start");

      // An abort comes with the census of row y+2, and the row's last word after it. A row sent wholly invalid
      // before that census began can only have been skipped at its start.
      if (!late_row(rx_row, accepted)) begin
        if (blank) rows_skipped++;
        else complain($sformatf("frame %0d row %0d went invalid from column %0d before the census of row %0d began",
                                rx_serial, rx_row, first_difference, rx_row + 2));
      end
    end else begin
      result = ROW_WRONG;
      for (int column = first_difference; column < rx_width; column++) begin
        expected = expected_word(rx_frame, rx_row, column);
        if (row_words[column] != expected)
          complain($sformatf("mismatch: frame %0d (case frame %0d) row %0d column %0d: expected 0x%04h, received 0x%04h",
                             rx_serial, rx_frame, rx_row, column, expected, row_words[column]));
      end
    end
    if (rx_row < STAMP_LINES) begin
      row_last_ns[rx_serial % SERIALS][rx_row] = $realtime;
      row_result[rx_serial % SERIALS][rx_row] = result;
      row_blank[rx_serial % SERIALS][rx_row] = blank;
    end
    if (rx_serial == cut_serial && rx_row >= cut_most)
      complain($sformatf("frame %0d row %0d was sent after the frame was cut short", rx_serial, rx_row));
    rx_row++;
    rx_column = 0;
    if (rx_row == rx_height) end_frame();
  endfunction

  function automatic bit cut_allowed();
    return rx_serial == cut_serial && rx_column == 0 && rx_row >= cut_least && rx_row <= cut_most;
  endfunction

  // A frame cut short by the next pix_sof may have sent only its border rows 0 and 1, which look the same as
  // those of the next frame.
  function automatic bit restart_allowed();
    return rx_serial == restart_serial && rx_column == 0 && rx_row <= 2;
  endfunction

  function automatic void take_word(input logic [15:0] data, input bit sof, input bit eol, input longint accepted);
    rx_words++;
    if (sof && rx_active) begin
      if (restart_allowed()) begin
        restart_serial = -1;
        expected_frames.push_front('{frame: rx_frame, serial: rx_serial});
        $display("note %0.1f ns: frame %0d starts again after %0d rows", $realtime, rx_serial, rx_row);
      end else if (!cut_allowed()) begin
        complain($sformatf("disp_sof at frame %0d row %0d column %0d of %0d rows", rx_serial, rx_row, rx_column, rx_height));
      end
      end_frame();
    end
    if (!rx_active) begin
      if (!sof) begin
        complain($sformatf("word 0x%04h without disp_sof outside a frame", data));
        return;
      end
      start_frame();
      if (!rx_active) return;
    end
    if (data[14:13] != 2'b00) complain($sformatf("disp_data 0x%04h has bits 14:13 set", data));
    if (sof && (rx_row != 0 || rx_column != 0)) complain("disp_sof inside a frame");
    if (eol != (rx_column == rx_width - 1))
      complain($sformatf("disp_eol %0d at frame %0d row %0d column %0d of %0d", eol, rx_serial, rx_row, rx_column, rx_width));
    if (rx_column == 0 && rx_row < STAMP_LINES) row_first_ns[rx_serial % SERIALS][rx_row] = $realtime;
    row_words[rx_column] = data;
    rx_column++;
    if (rx_column == rx_width) finish_row(accepted);
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (judge_core && disp_valid) complain("disp_valid high during rst_core_n");
      held_pending = 1'b0;
      rx_active = 1'b0;
      expected_frames.delete();
    end else begin
      if (held_pending && (!disp_valid || disp_data != held_data || disp_sof != held_sof || disp_eol != held_eol))
        complain($sformatf("offered word 0x%04h changed to valid %0d 0x%04h before its transfer", held_data, disp_valid, disp_data));
      if (disp_valid && disp_ready) take_word(disp_data, disp_sof, disp_eol, core_cycles + 1);
      held_pending = disp_valid && !disp_ready;
      held_data = disp_data;
      held_sof = disp_sof;
      held_eol = disp_eol;
    end
    disp_ready <= next_ready();
  end

  // RUN CONTROL
  bit drop_flag;
  int drop_total;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_pixels(input int clocks);
    repeat (clocks) @(posedge clk_pix);
  endtask

  task automatic wait_output(input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (expected_frames.size() != 0 || rx_active) begin
      @(posedge clk_core);
      if ($realtime > limit)
        finish_now($sformatf("timeout: %0d frames still expected, frame %0d at row %0d column %0d",
                             expected_frames.size(), rx_serial, rx_row, rx_column));
    end
  endtask

  task automatic wait_position(input int serial, input int row, input int column, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (!(rx_active && rx_serial == serial && (rx_row > row || (rx_row == row && rx_column >= column)))) begin
      @(posedge clk_core);
      if ($realtime > limit) finish_now($sformatf("timeout waiting for frame %0d row %0d column %0d", serial, row, column));
    end
  endtask

  task automatic wait_pixels_done();
    while (pixels_busy != 0) @(posedge clk_pix);
  endtask

  // Compares the drops read since the last call with the rows seen dropped since then, and checks ROW_DROPPED. Each
  // accepted read clears DROP_COUNT, so a second read here must return 0.
  task automatic check_drops(input bit none_allowed);
    logic [31:0] status;
    int change;

    #1000;
    bus_ops.delete();
    queue_read(DROP_COUNT, 32'd0, 32'd0);
    queue_read(STATUS, 32'd0, 32'd0);
    queue_read(DROP_COUNT, 32'd0);
    bus_execute();
    status = bus_ops[1].rdata;
    change = drops_read - drops_checked;
    drops_checked = drops_read;
    drop_total += change;
    if (change < drops_definite || change > drops_definite + drops_possible)
      complain($sformatf("DROP_COUNT reads added up to %0d for %0d dropped rows and %0d rows that may have been", change,
                         drops_definite, drops_possible));
    if (none_allowed && (change != 0 || drops_definite != 0))
      complain($sformatf("%0d rows dropped and DROP_COUNT reads added up to %0d where no row may be dropped",
                         drops_definite, change));
    drop_flag = drop_flag || change != 0;
    if (status[0] != drop_flag) complain($sformatf("ROW_DROPPED is %0d after %0d counted drops", status[0], change));
    $display("note: DROP_COUNT reads %0d, rows dropped %0d, unsure %0d", change, drops_definite, drops_possible);
    drops_definite = 0;
    drops_possible = 0;
  endtask

  // Clears ROW_DROPPED by writing 1, after a write of 0 that must leave it set. It follows check_drops, so DROP_COUNT
  // is 0 and must stay so.
  task automatic clear_row_dropped();
    bus_ops.delete();
    queue_read(STATUS, 32'd1, 32'd1);
    queue_write(STATUS, 32'hFFFF_FFFE);
    queue_read(STATUS, 32'd1, 32'd1);
    queue_write(STATUS, 32'd1);
    queue_read(STATUS, 32'd0, 32'd1);
    queue_read(DROP_COUNT, 32'd0);
    bus_execute();
    drop_flag = 1'b0;
  endtask

  // Programs, sends and expects one frame, waiting for the pixels when asked.
  task automatic run_frame(input int frame, input bit wait_pixels_sent = 1'b1);
    int serial;
    serial = next_serial++;
    program_frame(frame);
    if (field(frame, F_ENABLE) != 0) expect_frame(frame, serial);
    fork
      send_frame(frame, serial, field(frame, F_VBLANK));
    join_none
    #1;
    if (wait_pixels_sent) wait_pixels_done();
  endtask

  task automatic release_pixel_reset();
    @(negedge clk_pix);
    #(PIXEL_PERIOD * 0.2);
    rst_pix_n = 1'b1;
  endtask

  // Asserts rst_pix_n for some clocks while pixels flow. The frame being sent ends with the row in progress,
  // or with the next one where the output buffer may already hold its first words.
  task automatic pulse_pixel_reset(input int clocks);
    @(posedge clk_pix);
    #(PIXEL_PERIOD * 0.3);
    rst_pix_n = 1'b0;
    cut_serial = rx_serial;
    cut_least = rx_row + (rx_column > 0 ? 1 : 0);
    cut_most = rx_row + (rx_column > rx_width - 48 ? 2 : 1);
    $display("note %0.1f ns: rst_pix_n asserted at frame %0d row %0d column %0d", $realtime, rx_serial, rx_row, rx_column);
    wait_pixels(clocks);
    pixel_abort = 1'b1;
    wait_pixels_done();
    pixel_abort = 1'b0;
    release_pixel_reset();
  endtask

  // Sends a frame whose pix_sof is taken on the given clk_pix edge after now.
  task automatic send_at_edge(input int frame, input int serial, input int edge_number);
    fork
      send_frame(frame, serial, edge_number - 2);
    join_none
    #1;
  endtask

  // TESTS
  task automatic test_workload();
    run_frame(0);
    wait_output(drain_ns(0));
    check_drops(1'b1);
    $display("FIGURE row_cycles %0d", row_cycles_most);
  endtask

  task automatic test_plain();
    for (int frame = 0; frame < frame_count; frame++) run_frame(frame);
    wait_output(drain_ns(frame_count - 1));
    check_drops(1'b1);
  endtask

  task automatic test_slow_ready(input int percent);
    int kept;
    ready_mode = READY_RANDOM;
    ready_percent = percent;
    for (int frame = 0; frame < frame_count; frame++) run_frame(frame);
    wait_output(drain_ns(frame_count - 1));

    // The line period is sized for 55% ready in the last pass, so no row may be lost above it.
    if (percent >= 55) begin
      check_drops(1'b1);
      half_crossing_stalls();
      return;
    end
    check_drops(1'b0);
    for (int serial = 0; serial < frame_count; serial++) begin
      kept = 0;
      for (int row = 3; row <= field(serial, F_HEIGHT) - 3; row++) kept += row_result[serial][row] == ROW_EXACT;
      if (kept == 0) complain($sformatf("frame %0d lost every row after the third", serial));
    end
    if (!drop_flag) complain("no row was dropped with disp_ready high 40% of the time");
    else clear_row_dropped();
    if (rows_skipped == 0) complain("no row was skipped at its start with disp_ready high 40% of the time");
  endtask

  // Frame 2 twice, with one short stall in each searched row, each row's a column later than the last, so that one
  // of them halts the pipeline as the target read crosses from column 511 to 512, where the row store's macro half
  // changes. A stall of 40 cycles costs no row.
  task automatic half_crossing_stalls();
    int serial;
    int offset;
    int first_column;
    first_column = HALF_STALL_COLUMN;
    ready_mode = READY_ALWAYS;
    offset = 0;
    for (int trial = 0; trial < 2; trial++) begin
      serial = next_serial;
      run_frame(2, 1'b0);
      for (int row = 2; row <= field(2, F_HEIGHT) - 3; row++) begin
        wait_position(serial, row, first_column + offset, frame_ns(2) + drain_ns(2));
        ready_force_low = 1'b1;
        wait_core(40);
        ready_force_low = 1'b0;
        offset++;
      end
      wait_pixels_done();
      wait_output(drain_ns(2));
      for (int row = 0; row < field(2, F_HEIGHT); row++)
        if (row_result[serial % SERIALS][row] != ROW_EXACT)
          complain($sformatf("row %0d of frame %0d, stalled near the macro half boundary, is not exact", row, serial));
    end
    check_drops(1'b1);
  endtask

  task automatic test_resets();
    int serial;
    int words;
    logic [31:0] count;

    // hresetn alone, with a write and a read in its first cycle
    run_frame(0, 1'b0);
    wait_position(0, 3, 10, frame_ns(0) + drain_ns(0));
    bus_ops.delete();
    queue_write(CTRL, 32'd1);
    queue_read(CTRL, 32'd1);
    queue_read(ID, ID_VALUE);
    queue_read(WIDTH, 32'd1024);
    queue_read(HEIGHT, 32'd768);
    queue_read(DISP_MAX, 32'd511);
    queue_read(UNIQUENESS, 32'd2);
    queue_read(STATUS, 32'd0, 32'd1);
    queue_read(DROP_COUNT, 32'd0);
    bus_reset(3);
    drop_flag = 1'b0;
    wait_pixels_done();
    run_frame(1, 1'b0);

    // rst_core_n alone while frame 1 is sent
    wait_position(1, 3, 10, frame_ns(1) + drain_ns(1));
    bus_read(DROP_COUNT, count);
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b0;
    wait_core(20);
    pixel_abort = 1'b1;
    wait_pixels_done();
    pixel_abort = 1'b0;
    @(negedge clk_pix);
    #(PIXEL_PERIOD * 0.2);
    rst_core_n = 1'b1;
    words = rx_words;
    send_at_edge(2, next_serial++, 2);

    // the registers, read from the first hclk cycle after the release
    bus_ops.delete();
    queue_read(DROP_COUNT, 32'd0);
    queue_read(WIDTH, field(1, F_WIDTH));
    bus_execute();
    wait_pixels_done();
    wait_core(2000);
    if (rx_words != words) complain("a frame whose pix_sof came on the second edge after rst_core_n gave output");
    bus_ops.delete();
    queue_read(DROP_COUNT, 32'd0);
    queue_read(WIDTH, field(1, F_WIDTH));
    queue_read(DISP_MAX, field(1, F_DISP_MAX));
    queue_read(CTRL, 32'd1);
    bus_execute();

    // rst_core_n alone while idle, then pix_sof on the third edge, the first that may be taken
    program_frame(6);
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b0;
    wait_core(20);
    @(negedge clk_pix);
    #(PIXEL_PERIOD * 0.2);
    rst_core_n = 1'b1;
    expect_frame(6, next_serial);
    send_at_edge(6, next_serial++, 3);
    wait_pixels_done();
    wait_output(drain_ns(6));
    if (row_result[(next_serial - 1) % SERIALS][0] != ROW_EXACT)
      complain("a frame whose pix_sof came on the third edge after rst_core_n was not taken");
    run_frame(3, 1'b0);

    // rst_pix_n alone while frame 3 is sent, then pix_sof on the second, the first and the third edge
    serial = next_serial - 1;
    wait_position(serial, 3, 10, frame_ns(3) + drain_ns(3));
    pulse_pixel_reset(4);
    send_at_edge(4, next_serial++, 2);
    wait_pixels_done();
    wait_core(2000);

    // pix_sof on the first edge after the release, driven while rst_pix_n is still low
    @(posedge clk_pix);
    #(PIXEL_PERIOD * 0.3);
    rst_pix_n = 1'b0;
    wait_pixels(3);
    words = rx_words;
    fork
      send_frame(4, next_serial++, 0);
    join_none
    @(posedge clk_pix);
    release_pixel_reset();
    wait_pixels_done();
    wait_core(2000);
    if (rx_words != words) complain("a frame whose pix_sof came on the first edge after rst_pix_n gave output");

    @(posedge clk_pix);
    #(PIXEL_PERIOD * 0.3);
    rst_pix_n = 1'b0;
    wait_pixels(3);
    release_pixel_reset();
    expect_frame(5, next_serial);
    send_at_edge(5, next_serial++, 3);
    wait_pixels_done();
    wait_output(drain_ns(5));
    check_drops(1'b1);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    bus_wait_free = 1'b1;

    // reset values
    bus_ops.delete();
    queue_read(ID, ID_VALUE);
    queue_read(CTRL, 32'd0);
    queue_read(WIDTH, 32'd1024);
    queue_read(HEIGHT, 32'd768);
    queue_read(DISP_MAX, 32'd511);
    queue_read(UNIQUENESS, 32'd2);
    queue_read(STATUS, 32'd0);
    queue_read(DROP_COUNT, 32'd0);
    bus_execute();

    // every field, reserved bits set on writes
    bus_ops.delete();
    queue_write(CTRL, 32'hFFFF_FFFF);
    queue_read(CTRL, 32'd1);
    queue_write(CTRL, 32'hFFFF_FFFE);
    queue_read(CTRL, 32'd0);
    queue_write(WIDTH, 32'd16);
    queue_read(WIDTH, 32'd16);
    queue_write(WIDTH, 32'hFFFF_F800 | 32'd1000);
    queue_read(WIDTH, 32'd1000);
    queue_write(WIDTH, 32'd1024);
    queue_read(WIDTH, 32'd1024);
    queue_write(HEIGHT, 32'd8);
    queue_read(HEIGHT, 32'd8);
    queue_write(HEIGHT, 32'hFFFF_F800 | 32'd555);
    queue_read(HEIGHT, 32'd555);
    queue_write(HEIGHT, 32'd1024);
    queue_read(HEIGHT, 32'd1024);
    queue_write(DISP_MAX, 32'hFFFF_FFFF);
    queue_read(DISP_MAX, 32'd511);
    queue_write(DISP_MAX, 32'hFFFF_FEAA);
    queue_read(DISP_MAX, 32'h0AA);
    queue_write(DISP_MAX, 32'd0);
    queue_read(DISP_MAX, 32'd0);
    queue_write(UNIQUENESS, 32'hFFFF_FFF5);
    queue_read(UNIQUENESS, 32'd5);
    queue_write(UNIQUENESS, 32'd15);
    queue_read(UNIQUENESS, 32'd15);
    queue_write(UNIQUENESS, 32'd0);
    queue_read(UNIQUENESS, 32'd0);
    queue_write(STATUS, 32'hFFFF_FFFF);
    queue_read(STATUS, 32'd0);
    bus_execute();

    // ERROR responses, which change nothing
    bus_ops.delete();
    queue_write(WIDTH, 32'd300);
    queue_write(HEIGHT, 32'd200);
    queue_write(DISP_MAX, 32'd100);
    queue_write(UNIQUENESS, 32'd9);
    queue_write(CTRL, 32'd0);
    queue_read(12'h020, 0, 0, 1'b1);
    queue_write(12'h020, 32'd1, 1'b1);
    queue_write(12'h800, 32'd1, 1'b1);
    queue_read(12'hFFC, 0, 0, 1'b1);
    queue_read(12'h001, 0, 0, 1'b1);
    queue_write(12'h005, 32'd1, 1'b1);
    queue_read(12'h00A, 0, 0, 1'b1);
    queue_write(12'h013, 32'd1, 1'b1);
    queue_write(12'h00E, 32'd9, 1'b1);
    queue_write(CTRL, 32'd1, 1'b1, 3'd0);
    queue_write(CTRL, 32'd1, 1'b1, 3'd1);
    queue_write(WIDTH, 32'd64, 1'b1, 3'd3);
    queue_read(WIDTH, 0, 0, 1'b1, 3'd0);
    queue_read(HEIGHT, 0, 0, 1'b1, 3'd1);
    queue_read(DISP_MAX, 0, 0, 1'b1, 3'd4);
    queue_write(ID, 32'd0, 1'b1);
    queue_write(DROP_COUNT, 32'd5, 1'b1);
    queue_write(WIDTH, 32'd15, 1'b1);
    queue_write(WIDTH, 32'd1025, 1'b1);
    queue_write(WIDTH, 32'd0, 1'b1);
    queue_write(WIDTH, 32'd2047, 1'b1);
    queue_write(HEIGHT, 32'd7, 1'b1);
    queue_write(HEIGHT, 32'd1025, 1'b1);
    queue_write(HEIGHT, 32'd0, 1'b1);
    queue_write(HEIGHT, 32'd2047, 1'b1);
    queue_read(ID, ID_VALUE);
    queue_read(CTRL, 32'd0);
    queue_read(WIDTH, 32'd300);
    queue_read(HEIGHT, 32'd200);
    queue_read(DISP_MAX, 32'd100);
    queue_read(UNIQUENESS, 32'd9);
    queue_read(STATUS, 32'd0);
    queue_read(DROP_COUNT, 32'd0);
    bus_execute();

    // a burst, and a write followed at once by a read of the same register
    bus_ops.delete();
    queue_write(WIDTH, 32'd640);
    queue_write(HEIGHT, 32'd480);
    queue_write(DISP_MAX, 32'd255);
    queue_write(UNIQUENESS, 32'd3);
    for (int index = 1; index < 4; index++) bus_ops[index].trans = SEQ;
    for (int index = 0; index < 4; index++) bus_ops[index].burst = 3'b001;
    queue_read(WIDTH, 32'd640);
    queue_read(HEIGHT, 32'd480);
    queue_read(DISP_MAX, 32'd255);
    queue_read(UNIQUENESS, 32'd3);
    for (int index = 5; index < 8; index++) bus_ops[index].trans = SEQ;
    queue_write(WIDTH, 32'd33);
    queue_read(WIDTH, 32'd33);
    queue_write(CTRL, 32'd1);
    queue_read(CTRL, 32'd1);
    queue_write(DISP_MAX, 32'd7);
    queue_read(DISP_MAX, 32'd7);
    queue_write(CTRL, 32'd0);
    queue_read(12'h024, 0, 0, 1'b1);
    queue_read(CTRL, 32'd0);
    bus_execute();

    // transfers that must do nothing: IDLE, BUSY, hsel low, hready low
    bus_ops.delete();
    queue_idle(IDLE, 1'b1, WIDTH, 1'b1);
    queue_idle(BUSY, 1'b1, WIDTH, 1'b1);
    queue_idle(NONSEQ, 1'b0, WIDTH, 1'b1);
    queue_idle(SEQ, 1'b0, DISP_MAX, 1'b1);
    queue_idle(IDLE, 1'b1, 12'h020, 1'b0);
    queue_idle(BUSY, 1'b1, 12'h003, 1'b1);
    queue_idle(NONSEQ, 1'b0, 12'h020, 1'b1);
    queue_idle(IDLE, 1'b0, WIDTH, 1'b0);
    queue_write(CTRL, 32'd1);
    bus_ops[bus_ops.size() - 1].stalled = 1'b1;
    queue_idle(IDLE, 1'b0, WIDTH, 1'b0);
    queue_write(12'h020, 32'd1, 1'b1);
    bus_ops[bus_ops.size() - 1].stalled = 1'b1;
    bus_ops[bus_ops.size() - 1].error = 1'b0;
    queue_read(WIDTH, 32'd33);
    queue_read(DISP_MAX, 32'd7);
    queue_read(CTRL, 32'd0);
    bus_execute();

    // a frame with disp_ready held low, so rows are dropped, then ROW_DROPPED cleared
    ready_force_low = 1'b1;
    run_frame(0);
    wait_core(4000);
    ready_force_low = 1'b0;
    wait_output(drain_ns(0));
    leave_count();
    check_drops(1'b0);
    if (!drop_flag) complain("no row was dropped with disp_ready low");
    else clear_row_dropped();
    bus_read(STATUS, value);
    if (value[0]) complain("ROW_DROPPED still set after a write of 1");

    check_frame_active(0);

    // Frames 1 and 2 have 16-pixel lines with no blanking, too short for a row's two passes, so nearly every row
    // is dropped. disp_ready is high in half the cycles.
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    clear_during_drops(1);
    clear_sweep(1);
    clear_stream(2);
    drop_resets(1);
    reset_during_drops(2);
    ready_mode = READY_ALWAYS;
  endtask

  // Transfers that must leave DROP_COUNT as it is, made while it holds the rows just dropped, which check_drops then
  // reads in full.
  task automatic leave_count();
    bus_ops.delete();
    for (int size = 0; size < 8; size++)
      if (size != 2) queue_read(DROP_COUNT, 0, 0, 1'b1, 3'(size));
    queue_idle(IDLE, 1'b1, DROP_COUNT, 1'b0);
    queue_idle(BUSY, 1'b1, DROP_COUNT, 1'b0);
    queue_idle(NONSEQ, 1'b0, DROP_COUNT, 1'b0);
    queue_idle(SEQ, 1'b0, DROP_COUNT, 1'b0);
    queue_read(DROP_COUNT, 32'd0, 32'd0);
    bus_ops[bus_ops.size() - 1].stalled = 1'b1;
    queue_read(DROP_COUNT, 32'd0, 32'd0);
    bus_ops[bus_ops.size() - 1].trans = SEQ;
    bus_ops[bus_ops.size() - 1].stalled = 1'b1;
    queue_write(DROP_COUNT, 32'd0, 1'b1);
    queue_write(DROP_COUNT, 32'hFFFF_FFFF, 1'b1);
    queue_write(ID, 32'd0, 1'b1);
    queue_write(STATUS, 32'hFFFF_FFFE);
    queue_read(ID, ID_VALUE);
    queue_read(STATUS, 32'd1, 32'd1);
    queue_read(WIDTH, field(0, F_WIDTH));
    queue_read(12'h020, 0, 0, 1'b1);
    queue_read(DROP_COUNT, 0, 0, 1'b1, 3'd1);
    bus_execute();
  endtask

  // Writes 1 to ROW_DROPPED, reads DROP_COUNT and reads STATUS, in turn in every hclk cycle, while nearly every row of
  // the frame is dropped. A drop in the cycle of the write or of the count read sets ROW_DROPPED for the STATUS read
  // that follows, and one in the cycle of the STATUS read is cleared by the next write. The count read returns a drop
  // of the write's cycle at once and the other two a turn later. So each drop is placed against the clearing read: in
  // the cycle before its data phase, in the data phase, or in the cycle after. Drops must meet all three, and the
  // reads must add up to every drop.
  task automatic clear_sweep(input int frame);
    int serial;
    int turns;
    int change;
    int placed [3];
    int lost;
    logic [15:0] count;
    logic [15:0] later;
    bit seen;
    bit earlier;

    serial = next_serial++;
    program_frame(frame);
    expect_frame(frame, serial);
    turns = int'((frame_ns(frame) + 2.0 * line_ns(frame)) / (3.0 * BUS_PERIOD));
    bus_ops.delete();
    for (int turn = 0; turn < turns; turn++) begin
      queue_write(STATUS, 32'd1);
      queue_read(DROP_COUNT, 32'd0, 32'd0);
      queue_read(STATUS, 32'd0, 32'd0);
    end
    fork
      send_frame(frame, serial, field(frame, F_VBLANK));
    join_none
    #1;
    bus_execute();
    wait_output(drain_ns(frame));

    placed = '{0, 0, 0};
    lost = 0;
    for (int turn = 0; turn < turns; turn++) begin
      count = bus_ops[3 * turn + 1].rdata[15:0];
      seen = bus_ops[3 * turn + 2].rdata[0];
      earlier = turn > 0 && bus_ops[3 * turn - 1].rdata[0];
      later = turn + 1 < turns ? bus_ops[3 * turn + 4].rdata[15:0] : 16'd1;
      if (count != 16'd0) begin
        if (seen) placed[0]++;
        else if (earlier) placed[1]++;
        else placed[2]++;
      end
      if (seen && count == 16'd0 && later == 16'd0) lost++;
    end

    #1000;
    bus_ops.delete();
    queue_write(STATUS, 32'd1);
    queue_read(STATUS, 32'd0, 32'd1);
    queue_read(DROP_COUNT, 32'd0, 32'd0);
    bus_execute();
    change = drops_read - drops_checked;
    drops_checked = drops_read;
    $display("note: drops against a clearing read: %0d in the cycle before its data phase, %0d in it, %0d in the cycle after; %0d read in all",
             placed[0], placed[1], placed[2], change);
    if (change < drops_definite || change > drops_definite + drops_possible)
      complain($sformatf("DROP_COUNT reads added up to %0d for %0d dropped rows and %0d rows that may have been", change,
                         drops_definite, drops_possible));
    if (lost != 0) complain($sformatf("%0d drops set ROW_DROPPED but no DROP_COUNT read returned them", lost));
    if (placed[0] == 0) complain("no drop met the cycle before a clearing read's data phase");
    if (placed[1] == 0) complain("no drop met a clearing read's data phase");
    if (placed[2] == 0) complain("no drop met the cycle after a clearing read's data phase");
    drop_flag = 1'b0;
    drops_definite = 0;
    drops_possible = 0;
  endtask

  // Reads DROP_COUNT in every hclk cycle while nearly every row is dropped, so that every drop meets the data phase of
  // a clearing read. No read may return more than 1.
  task automatic clear_stream(input int frame);
    int serial;
    int reads;

    serial = next_serial++;
    program_frame(frame);
    expect_frame(frame, serial);
    reads = int'((frame_ns(frame) + 2.0 * line_ns(frame)) / BUS_PERIOD);
    bus_ops.delete();
    for (int index = 0; index < reads; index++) queue_read(DROP_COUNT, 32'd0, 32'hFFFF_FFFE);
    fork
      send_frame(frame, serial, field(frame, F_VBLANK));
    join_none
    #1;
    bus_execute();
    wait_output(drain_ns(frame));
    check_drops(1'b0);
  endtask

  // Reads DROP_COUNT until the drops read since rst_core_n have the given parity, and returns right after the read
  // that saw the last of them.
  task automatic poll_drops(input int parity, input real timeout_ns);
    logic [31:0] count;
    real limit;
    limit = $realtime + timeout_ns;
    do begin
      bus_read(DROP_COUNT, count);
      if ($realtime > limit) finish_now($sformatf("timeout waiting for an %s number of drops", parity ? "odd" : "even"));
    end while (count[15:0] == 16'd0 || drops_since_core % 2 != parity);
  endtask

  // Pulses hresetn right after a drop and reads DROP_COUNT in every cycle from the first after the release. Rows of
  // these frames are dropped a line apart, about 26 hclk cycles, so these reads can only see a drop that did not
  // happen, such as the drop toggle's state after an odd number of drops.
  task automatic host_reset_after(input int parity, input real timeout_ns);
    poll_drops(parity, timeout_ns);
    $display("note %0.1f ns: hresetn after %0d drops", $realtime, drops_since_core);
    bus_ops.delete();
    for (int index = 0; index < 8; index++) queue_read(DROP_COUNT, 32'd0);
    bus_reset(2);
    drop_flag = 1'b0;
  endtask

  // Leaves one drop unread, found by ROW_DROPPED, and asserts rst_core_n right after it while the frame is still
  // being sent. DROP_COUNT must keep that drop and count none for the toggle cleared by the reset.
  task automatic core_reset_after(input int parity, input real timeout_ns);
    logic [31:0] status;
    real limit;

    poll_drops(1 - parity, timeout_ns);
    bus_ops.delete();
    queue_write(STATUS, 32'd1);
    bus_execute();
    limit = $realtime + timeout_ns;
    do begin
      bus_read(STATUS, status);
      if ($realtime > limit) finish_now("timeout waiting for a drop to set ROW_DROPPED");
    end while (!status[0]);
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b0;
    $display("note %0.1f ns: rst_core_n after %0d drops, one of them unread", $realtime, drops_since_core + 1);
    wait_core(20);
    @(negedge clk_pix);
    #(PIXEL_PERIOD * 0.2);
    rst_core_n = 1'b1;
    bus_ops.delete();
    queue_read(DROP_COUNT, 32'd1);
    for (int index = 0; index < 8; index++) queue_read(DROP_COUNT, 32'd0);
    bus_execute();

    // The unread drop belongs to the toggle's count before the reset. Its row may have been cleared from the output
    // buffer before it reached the port.
    drops_since_core = 0;
    drops_possible++;
  endtask

  // hresetn alone after an odd and an even number of drops, then rst_core_n alone after an odd number, in one frame,
  // and rst_core_n alone after an even number in the next.
  task automatic drop_resets(input int frame);
    int serial;
    real timeout;

    timeout = frame_ns(frame);
    for (int trial = 0; trial < 2; trial++) begin
      serial = next_serial++;
      program_frame(frame);
      expect_frame(frame, serial);
      fork
        send_frame(frame, serial, field(frame, F_VBLANK));
      join_none
      #1;
      if (trial == 0) begin
        host_reset_after(1, timeout);
        host_reset_after(0, timeout);
      end
      core_reset_after(trial == 0 ? 1 : 0, timeout);
      wait_pixels_done();
      wait_core(2000);
    end
    check_drops(1'b0);
  endtask

  // Reads STATUS in every hclk cycle while frame 0 is taken and sent. FRAME_ACTIVE must rise once the frame's
  // pix_sof has crossed the pixel FIFO and its configuration is captured, for which the bench allows one pixel
  // clock and 20 core cycles. It must stay high while the rows are sent and fall within four hclk cycles after
  // the last row has been written to the output buffer. With disp_ready high that write falls between the
  // transfers of the last row's first and last words, and one more hclk cycle is allowed for the read.
  task automatic check_frame_active(input int frame);
    int serial;
    int height;
    int reads;
    real rise_ns;
    real fall_ns;
    real rise_limit;
    real fall_limit;

    serial = next_serial++;
    height = field(frame, F_HEIGHT);
    program_frame(frame);
    expect_frame(frame, serial);
    reads = int'((frame_ns(frame) + 4.0 * line_ns(frame)) / BUS_PERIOD);
    bus_ops.delete();
    for (int index = 0; index < reads; index++) queue_read(STATUS, 32'd0, 32'd0);
    fork
      send_frame(frame, serial, field(frame, F_VBLANK));
    join_none
    #1;
    bus_execute();
    wait_output(drain_ns(frame));

    rise_ns = -1.0;
    fall_ns = -1.0;
    foreach (bus_ops[index]) begin
      if (rise_ns < 0.0) begin
        if (bus_ops[index].rdata[1]) rise_ns = bus_ops[index].sampled_ns;
      end else if (fall_ns < 0.0) begin
        if (!bus_ops[index].rdata[1]) fall_ns = bus_ops[index].sampled_ns;
      end else if (bus_ops[index].rdata[1]) begin
        complain($sformatf("FRAME_ACTIVE high again at %0.1f ns after the frame", bus_ops[index].sampled_ns));
        break;
      end
    end
    rise_limit = sof_ns[serial % SERIALS] + PIXEL_PERIOD + 20.0 * core_period + 5.0 * BUS_PERIOD;
    fall_limit = row_last_ns[serial % SERIALS][height - 1] + 5.0 * BUS_PERIOD;
    $display("note: pix_sof %0.1f ns, FRAME_ACTIVE rose %0.1f ns, last row %0.1f to %0.1f ns, FRAME_ACTIVE fell %0.1f ns",
             sof_ns[serial % SERIALS], rise_ns, row_first_ns[serial % SERIALS][height - 1],
             row_last_ns[serial % SERIALS][height - 1], fall_ns);
    if (rise_ns < 0.0) complain("FRAME_ACTIVE never rose");
    else if (rise_ns < sof_ns[serial % SERIALS] || rise_ns > rise_limit)
      complain($sformatf("FRAME_ACTIVE rose at %0.1f ns for a pix_sof at %0.1f ns", rise_ns, sof_ns[serial % SERIALS]));
    if (fall_ns < 0.0) complain("FRAME_ACTIVE did not fall after the frame");
    else if (fall_ns < row_first_ns[serial % SERIALS][height - 1] || fall_ns > fall_limit)
      complain($sformatf("FRAME_ACTIVE fell at %0.1f ns, last row sent from %0.1f to %0.1f ns", fall_ns,
                         row_first_ns[serial % SERIALS][height - 1], row_last_ns[serial % SERIALS][height - 1]));
    check_drops(1'b1);
  endtask

  // Writes 1 to ROW_DROPPED and reads it back, in turn in every hclk cycle, while nearly every row of the frame is
  // dropped. A drop that reaches the register in the cycle of a write keeps the bit set, so the read after that
  // write returns 1. Any other read returns 0, so no more reads return 1 than rows were counted.
  task automatic clear_during_drops(input int frame);
    logic [31:0] status;
    int serial;
    int pairs;
    int kept;
    int change;

    serial = next_serial++;
    program_frame(frame);
    expect_frame(frame, serial);
    pairs = int'((frame_ns(frame) + 2.0 * line_ns(frame)) / (2.0 * BUS_PERIOD));
    bus_ops.delete();
    for (int pair = 0; pair < pairs; pair++) begin
      queue_write(STATUS, 32'd1);
      queue_read(STATUS, 32'd0, 32'd0);
    end
    fork
      send_frame(frame, serial, field(frame, F_VBLANK));
    join_none
    #1;
    bus_execute();
    wait_output(drain_ns(frame));
    kept = 0;
    foreach (bus_ops[index]) if (!bus_ops[index].write && bus_ops[index].rdata[0]) kept++;

    // With the rows sent, one more write of 1 must clear the bit for good.
    #1000;
    bus_ops.delete();
    queue_write(STATUS, 32'd1);
    queue_read(STATUS, 32'd0, 32'd1);
    queue_read(DROP_COUNT, 32'd0, 32'd0);
    bus_execute();
    change = drops_read - drops_checked;
    $display("note: %0d rows counted while ROW_DROPPED was cleared, %0d kept set by a drop in the cycle of the clear",
             change, kept);
    if (change < drops_definite || change > drops_definite + drops_possible)
      complain($sformatf("DROP_COUNT rose by %0d for %0d dropped rows and %0d rows that may have been", change,
                         drops_definite, drops_possible));
    if (kept == 0) complain("no drop met a write of 1 to ROW_DROPPED, or such a drop was lost");
    if (kept > change) complain($sformatf("ROW_DROPPED read 1 after %0d clears but only %0d rows were counted", kept, change));
    drops_checked = drops_read;
    drop_flag = 1'b0;
    drops_definite = 0;
    drops_possible = 0;
    bus_read(STATUS, status);
    if (status[0]) complain("ROW_DROPPED set with no row dropped since it was cleared");
  endtask

  // Pulses hresetn while nearly every row is dropped, released a little earlier in each trial against the
  // expected first word of row 7. A drop may be missing from DROP_COUNT only when it can have happened within three hclk
  // cycles after the release. A row's drop happens after the previous row's first word is sent and before its own
  // first word is, which bounds it from the ports.
  task automatic reset_during_drops(input int frame);
    logic [31:0] count;
    logic [31:0] status;
    int serial;
    int height;
    int definite;
    int possible;
    int near;
    real period;
    real expected_ns;
    real release_ns;
    real earliest;
    real latest;

    height = field(frame, F_HEIGHT);
    near = 0;
    for (int trial = 0; trial < 10; trial++) begin
      serial = next_serial++;
      program_frame(frame);
      expect_frame(frame, serial);
      fork
        send_frame(frame, serial, field(frame, F_VBLANK));
      join_none
      #1;
      wait_position(serial, 6, 1, frame_ns(frame) + drain_ns(frame));
      period = row_first_ns[serial % SERIALS][6] - row_first_ns[serial % SERIALS][5];
      expected_ns = row_first_ns[serial % SERIALS][6] + period;
      while ($realtime < expected_ns - (2 * trial + 4) * BUS_PERIOD) @(posedge hclk);
      #(SKEW);
      hresetn = 1'b0;
      repeat (2) @(posedge hclk);
      #(SKEW);
      hresetn = 1'b1;
      release_ns = $realtime;
      wait_pixels_done();
      wait_output(drain_ns(frame));
      #1000;
      bus_read(DROP_COUNT, count);
      bus_read(STATUS, status);

      definite = 0;
      possible = 0;
      for (int row = 2; row <= height - 3; row++) begin
        if (row_result[serial % SERIALS][row] == ROW_DROPPED) begin
          earliest = row_first_ns[serial % SERIALS][row - 1];
          latest = row_first_ns[serial % SERIALS][row];
          if (earliest > release_ns + 3.0 * BUS_PERIOD) definite++;
          else if (latest > release_ns) possible++;
        end
      end
      near += possible != 0;
      $display("note: hresetn released %0.1f ns before the expected first word of row 7: DROP_COUNT %0d, rows after the release %0d, near it %0d",
               expected_ns - release_ns, count[15:0], definite, possible);
      if (int'(count) < definite || int'(count) > definite + possible)
        complain($sformatf("DROP_COUNT %0d after hresetn for %0d rows dropped after the release and %0d near it", count,
                           definite, possible));
      if (status[0] != (count != 0)) complain($sformatf("ROW_DROPPED is %0d with DROP_COUNT %0d after hresetn", status[0], count));
      drops_checked = drops_read;
      drop_flag = count != 0;
      drops_definite = 0;
      drops_possible = 0;
    end
    if (near == 0) complain("no drop fell within three hclk cycles after a release of hresetn");
  endtask

  // Programs a frame while the last line of the frame before is still being sent, then sends it right behind that
  // line. The last rows of the frame before are then searched and sent after the new values have been captured.
  task automatic run_frame_behind(input int frame);
    int serial;
    serial = next_serial++;
    while (pixels_busy != 0 && !(tag_serial == serial - 1 && tag_line == field(frame - 1, F_HEIGHT) - 1))
      @(posedge clk_pix);
    if (pixels_busy == 0) complain($sformatf("case frame %0d was programmed after the frame before had ended", frame));
    program_frame(frame);
    expect_frame(frame, serial);
    wait_pixels_done();
    fork
      send_frame(frame, serial, field(frame, F_VBLANK));
    join_none
    #1;
  endtask

  task automatic test_config();
    logic [31:0] status;
    int words;
    int dropped;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (field(frame, F_ENABLE) == 0) begin
        wait_pixels_done();
        wait_output(drain_ns(frame - 1));
        words = rx_words;
        run_frame(frame);
        wait_core(int'(drain_ns(frame) / core_period) / 4);
        if (rx_words != words || rx_active) complain("a frame captured with ENABLE 0 gave output");
      end else if (frame == 0) begin
        run_frame(frame, 1'b0);
        wait_position(0, 2, 0, frame_ns(0) + drain_ns(0));
        bus_read(STATUS, status);
        if (!status[1]) complain("FRAME_ACTIVE low while a frame is sent");
      end else if (field(frame - 1, F_ENABLE) == 0) begin
        run_frame(frame, 1'b0);
      end else begin
        run_frame_behind(frame);
      end
    end
    wait_pixels_done();
    wait_output(drain_ns(frame_count - 1));

    // The interval and the row length are measured afresh in every frame, so no row drops at full rate.
    for (int frame = 0; frame < frame_count; frame++) begin
      dropped = 0;
      for (int row = 0; row < field(frame, F_HEIGHT); row++) dropped += row_result[frame][row] == ROW_DROPPED;
      if (dropped != 0)
        complain($sformatf("frame %0d dropped %0d rows at full rate", frame, dropped));
    end
    check_drops(1'b0);
    bus_read(STATUS, status);
    if (status[1]) complain("FRAME_ACTIVE high after the last frame");
  endtask

  task automatic test_row_abort();
    real stall_ns;
    int serial;
    int release_clocks;
    int height;
    int lengths [2] = '{1, 4};
    stall_ns = (2.0 * field(0, F_LINE) - field(0, F_WIDTH) + 16.0) * PIXEL_PERIOD;
    run_frame(0, 1'b0);
    wait_position(0, 3, field(0, F_WIDTH) / 2, frame_ns(0) + drain_ns(0));
    ready_force_low = 1'b1;
    #(stall_ns);
    ready_force_low = 1'b0;
    wait_pixels_done();
    run_frame(1);
    wait_output(drain_ns(1));
    if (row_result[0][3] != ROW_DROPPED) complain("row 3 was not aborted by the long stall");
    for (int row = 0; row < field(1, F_HEIGHT); row++)
      if (row_result[1][row] != ROW_EXACT) complain($sformatf("row %0d of the frame after the stall is not exact", row));
    check_drops(1'b0);
    if (drop_flag) clear_row_dropped();

    // Rows 0 and 1 of frame 2 are held at the output, then released so that they drain at one word a cycle and
    // row 2 starts about 200 cycles before the census of row 4 begins. Row 2 is then aborted in its first pass and
    // goes out wholly invalid. No row has been searched to the end in this frame yet, so row 3 is not skipped, and
    // the long line lets it finish in time.
    ready_force_low = 1'b1;
    run_frame(2, 1'b0);
    serial = next_serial - 1;
    release_clocks = field(2, F_LINE) + 4 - int'((2.0 * field(2, F_WIDTH) + 200.0) * core_period / PIXEL_PERIOD);
    while (!(tag_serial == serial && tag_line == 5)) @(posedge clk_pix);
    wait_pixels(release_clocks);
    ready_force_low = 1'b0;
    wait_pixels_done();
    wait_output(drain_ns(2));
    if (row_result[serial][2] != ROW_DROPPED || !row_blank[serial][2])
      complain("row 2, started too late to finish its first pass, was not sent wholly invalid");
    for (int row = 3; row < field(2, F_HEIGHT); row++)
      if (row_result[serial][row] != ROW_EXACT) complain($sformatf("row %0d after the aborted row 2 is not exact", row));
    check_drops(1'b0);
    if (drop_flag) clear_row_dropped();

    // The last line of frame 1 is cut short and noise lines follow. Those lines must be ignored, and they would
    // otherwise begin the census of row H-2 in the bank of row H-4 while a long stall holds row H-4 in its last
    // pass. The rows that the short line touches are not judged, and the next pix_sof may cut them off.
    height = field(1, F_HEIGHT);
    short_last = field(1, F_WIDTH) / 2;
    extra_lines = 3;
    run_frame(1, 1'b0);
    serial = next_serial - 1;
    loose_serial = serial;
    loose_row = height - 3;
    cut_serial = serial;
    cut_least = height - 3;
    cut_most = height;
    wait_position(serial, height - 4, field(1, F_WIDTH) / 2, frame_ns(1) + drain_ns(1));
    ready_force_low = 1'b1;
    #(3.0 * line_ns(1));
    ready_force_low = 1'b0;
    wait_pixels_done();
    short_last = 0;
    extra_lines = 0;
    run_frame(1);
    wait_output(drain_ns(1));
    for (int row = 0; row < height - 3; row++)
      if (row_result[serial][row] != ROW_EXACT) complain($sformatf("row %0d before a short last line is not exact", row));
    for (int row = 0; row < height; row++)
      if (row_result[serial + 1][row] != ROW_EXACT)
        complain($sformatf("row %0d of the frame after a short last line is not exact", row));
    check_drops(1'b0);

    // The long stall again, in a row searched in a single pass, so that every word before the cut comes from the
    // aborted pass itself. Frame 3 has an odd number of census rows, so row 3 is replayed from one bank the first
    // time and from the other the second time.
    loose_serial = -1;
    cut_serial = -1;
    stall_ns = (2.0 * field(3, F_LINE) - field(3, F_WIDTH) + 16.0) * PIXEL_PERIOD;
    for (int trial = 0; trial < 2; trial++) begin
      run_frame(3, 1'b0);
      serial = next_serial - 1;
      wait_position(serial, 3, field(3, F_WIDTH) / 2, frame_ns(3) + drain_ns(3));
      ready_force_low = 1'b1;
      #(stall_ns);
      ready_force_low = 1'b0;
      wait_pixels_done();
      wait_output(drain_ns(3));
      if (row_result[serial][3] != ROW_DROPPED) complain($sformatf("row 3 of frame %0d was not aborted by the long stall", serial));
      for (int row = 0; row < 3; row++)
        if (row_result[serial][row] != ROW_EXACT) complain($sformatf("row %0d before the aborted row is not exact", row));
    end
    check_drops(1'b0);
    if (drop_flag) clear_row_dropped();

    // Line 6 of frame 4 stops a third of the way along. Rows 4 to 8, whose census window meets it, are not judged,
    // and every other row of the frame and of the next one must be exact.
    height = field(4, F_HEIGHT);
    serial = next_serial;
    loose_serial = serial;
    loose_row = 4;
    loose_last = 8;
    short_line = 6;
    short_length = field(4, F_WIDTH) / 3;
    run_frame(4);
    short_line = -1;
    run_frame(4);
    wait_output(drain_ns(4));
    for (int row = 0; row < height; row++) begin
      if ((row < 4 || row > 8) && row_result[serial][row] != ROW_EXACT)
        complain($sformatf("row %0d of a frame with a short line 6 is not exact", row));
      if (row_result[serial + 1][row] != ROW_EXACT)
        complain($sformatf("row %0d of the frame after a short line is not exact", row));
    end
    loose_serial = -1;
    loose_last = STAMP_LINES;
    check_drops(1'b0);

    // A stall of more than two line periods after the last census read of row 3, before its last word is written to
    // the output buffer. The last pass sends one word a cycle, so that window lies about 44 words before the end of
    // the row. Rows 4 and 5 may be lost, and every other row of this frame and the next must be exact.
    height = field(5, F_HEIGHT);
    serial = next_serial;
    run_frame(5, 1'b0);
    wait_position(serial, 3, field(5, F_WIDTH) - 44, frame_ns(5) + drain_ns(5));
    ready_force_low = 1'b1;
    #(2.2 * line_ns(5));
    ready_force_low = 1'b0;
    wait_pixels_done();
    run_frame(5);
    wait_output(drain_ns(5));
    for (int row = 0; row < height; row++) begin
      if ((row < 4 || row > 5) && row_result[serial % SERIALS][row] != ROW_EXACT)
        complain($sformatf("row %0d of a frame stalled at the end of row 3 is not exact", row));
      if (row_result[(serial + 1) % SERIALS][row] != ROW_EXACT)
        complain($sformatf("row %0d of the frame after a stall at the end of a row is not exact", row));
    end
    check_drops(1'b0);
    if (drop_flag) clear_row_dropped();

    // Line 5 of frame 4 with one pair, then with four, each frame followed by a whole one. Rows 3 to 7 are not judged.
    foreach (lengths[trial]) begin
      height = field(4, F_HEIGHT);
      serial = next_serial;
      loose_serial = serial;
      loose_row = 3;
      loose_last = 7;
      short_line = 5;
      short_length = lengths[trial];
      run_frame(4);
      short_line = -1;
      run_frame(4);
      wait_output(drain_ns(4));
      for (int row = 0; row < height; row++) begin
        if ((row < 3 || row > 7) && row_result[serial % SERIALS][row] != ROW_EXACT)
          complain($sformatf("row %0d of a frame whose line 5 has %0d pairs is not exact", row, lengths[trial]));
        if (row_result[(serial + 1) % SERIALS][row] != ROW_EXACT)
          complain($sformatf("row %0d of the frame after a line of %0d pairs is not exact", row, lengths[trial]));
      end
      loose_serial = -1;
      loose_last = STAMP_LINES;
      check_drops(1'b0);
    end
  endtask

  task automatic test_capture();
    real offsets [6] = '{-20.0, 3.0, 40.0, 100.0, 180.0, 1500.0};
    int serial;
    int frame;
    int words;
    int sofs;
    bit used;

    for (int trial = 0; trial < 6; trial++) begin
      frame = trial % 2;
      serial = next_serial++;
      program_frame(frame);
      expect_frame(frame, serial);
      sofs = sof_count;
      words = rx_words;
      fork
        send_frame(frame, serial, field(frame, F_VBLANK));
      join_none
      if (offsets[trial] < 0.0) begin
        wait (tag_serial == serial);
        #(PIXEL_PERIOD - SKEW + offsets[trial]);
      end else begin
        wait (sof_count != sofs);
        #(offsets[trial]);
      end
      hresetn = 1'b0;
      wait_core(2);
      @(posedge hclk);
      #(SKEW);
      hresetn = 1'b1;
      drop_flag = 1'b0;
      wait_pixels_done();
      wait_core(int'(4.0 * line_ns(frame) / core_period));
      used = rx_words != words;
      if (used) wait_output(drain_ns(frame));
      else if (expected_frames.size() != 0 && expected_frames[0].serial == serial) void'(expected_frames.pop_front());
      $display("note: hresetn at %0.1f ns from pix_sof: frame %0d %s", offsets[trial], serial,
               used ? "used the programmed values" : "was ignored, as with the reset values");
      if (offsets[trial] > 0.0 && offsets[trial] < 10.0 && used)
        complain("hresetn in the capture window, but the frame used the programmed values");
      if (offsets[trial] > 1000.0 && !used) complain("hresetn long after the capture, but the frame was lost");
      bus_ops.delete();
      queue_read(CTRL, 32'd0);
      queue_read(WIDTH, 32'd1024);
      queue_read(HEIGHT, 32'd768);
      queue_read(DISP_MAX, 32'd511);
      queue_read(UNIQUENESS, 32'd2);
      bus_execute();
    end
    check_drops(1'b1);
    capture_pairs();
  endtask

  // Frames of two to four pairs, each followed by a frame whose pix_sof comes on the next clk_pix edge, with hresetn
  // asserted 8 to 14 core cycles after the edge that samples the first pix_sof in steps of half a cycle, and 15 to 21
  // cycles after it in steps of a cycle, late enough for some second frames to be taken before the core sees it,
  // released on the second hclk edge after it, and CTRL = 1 written in the first cycle after the release. The
  // registers hold the reset values and ENABLE 1 before, so the second frame runs with them or is ignored.
  // FRAME_ACTIVE, read once its line 1 has begun, tells which. An ignored frame's pixels stop there, and it may send
  // nothing more than the short frame's blank border rows. Of a frame that runs, only the first five of its 768 lines
  // are sent, and its rows 0 to 2 must be exact: a pair of line 0 lost in the pixel FIFO while it is not read shows
  // in row 2. The frame then waits for line 5 until the next trial's pix_sof cuts it.
  task automatic capture_pairs();
    localparam int FRAME = 2;
    localparam int ROWS = 3;
    int head;
    int second;
    int used;
    int ignored;
    int inexact;
    real limit;
    real hresetn_cycles;
    logic [31:0] status;

    cut_serial = -1;
    used = 0;
    ignored = 0;
    pixels_lines = 5;
    for (int pairs = 2; pairs <= 4; pairs++) begin
      for (int step = 0; step < 20; step++) begin
        hresetn_cycles = step <= 12 ? 8.0 + 0.5 * step : 2.0 + step;
        program_frame(FRAME);
        #2000;
        head = next_serial++;
        second = next_serial++;
        expect_frame(FRAME, second);
        restart_serial = second;
        fork
          begin
            send_head(FRAME, head, pairs);
            send_frame(FRAME, second, 0);
          end
        join_none
        wait (tag_serial == head);
        @(posedge clk_pix);
        #(hresetn_cycles * core_period);
        hresetn = 1'b0;
        @(posedge hclk);
        bus_ops.delete();
        queue_write(CTRL, 32'd1);
        bus_execute(1'b1);
        drop_flag = 1'b0;
        while (!(tag_serial == second && tag_line >= 1)) @(posedge clk_pix);
        bus_read(STATUS, status);

        if (status[1]) begin
          // the second frame runs
          used++;
          wait_pixels_done();
          limit = $realtime + 2.0 * line_ns(FRAME) + 20000.0;
          while (!(rx_active && rx_serial == second && rx_row >= ROWS) && $realtime < limit) @(posedge clk_core);
          inexact = 0;
          for (int row = 0; row < ROWS; row++)
            if (row_result[second % SERIALS][row] != ROW_EXACT) begin
              inexact++;
              complain($sformatf("row %0d of the frame after %0d pairs, hresetn %0.1f cycles after pix_sof, is not exact",
                                 row, pairs, hresetn_cycles));
            end
          if (!rx_active || rx_serial != second || rx_row != ROWS || rx_column != 0)
            complain($sformatf("the frame after %0d pairs stopped at row %0d column %0d, not after row %0d", pairs, rx_row,
                               rx_column, ROWS - 1));
          $display("note: %0d pairs, hresetn %0.1f cycles after pix_sof: the second frame ran, %0d of rows 0 to %0d not exact",
                   pairs, hresetn_cycles, inexact, ROWS - 1);
        end else begin
          // the second frame is ignored
          ignored++;
          pixel_abort = 1'b1;
          wait_pixels_done();
          pixel_abort = 1'b0;
          wait_core(200);
          if (rx_active && rx_serial == second) begin
            if (restart_serial != second || rx_row > 2 || rx_column != 0)
              complain($sformatf("FRAME_ACTIVE low after %0d pairs, but the second frame sent words to row %0d column %0d",
                                 pairs, rx_row, rx_column));
            for (int row = 0; row < rx_row; row++)
              if (!row_blank[second % SERIALS][row])
                complain($sformatf("border row %0d of a frame of %0d pairs has valid words", row, pairs));
          end else if (!rx_active && expected_frames.size() != 0 && expected_frames[0].serial == second) begin
            void'(expected_frames.pop_front());
          end else begin
            complain($sformatf("after %0d pairs and hresetn %0.1f cycles after pix_sof, frame %0d is at row %0d column %0d",
                               pairs, hresetn_cycles, rx_serial, rx_row, rx_column));
          end
          $display("note: %0d pairs, hresetn %0.1f cycles after pix_sof: the second frame was ignored, %0d border rows before",
                   pairs, hresetn_cycles, rx_active && rx_serial == second ? rx_row : 0);
        end
        rx_active = 1'b0;
        expected_frames.delete();
        restart_serial = -1;
      end
    end
    pixels_lines = 0;
    $display("note: %0d second frames ran and %0d were ignored", used, ignored);
    check_drops(1'b1);
  endtask

  task automatic test_pixel_reset();
    int serial;
    int rows;

    // rst_pix_n while a word is held at the output
    run_frame(0, 1'b0);
    serial = next_serial - 1;
    wait_position(serial, 4, 20, frame_ns(0) + drain_ns(0));
    ready_force_low = 1'b1;
    wait_core(100);
    rows = rx_row + 1;
    pulse_pixel_reset(3);
    wait_core(200);
    ready_force_low = 1'b0;
    wait_core(int'(2.0 * line_ns(0) / core_period));
    if (rx_row != rows || rx_column != 0)
      complain($sformatf("after rst_pix_n the frame stopped at row %0d column %0d, not at the end of row %0d", rx_row,
                         rx_column, rows - 1));
    run_frame(1);
    wait_output(drain_ns(1));

    // a frame cut short by the next pix_sof, after its last complete row has been sent
    pixels_lines = field(0, F_HEIGHT) - 4;
    run_frame(0);
    pixels_lines = 0;
    wait_core(int'(2.0 * line_ns(0) / core_period));
    rows = field(0, F_HEIGHT) - 6;
    if (!rx_active || rx_row != rows || rx_column != 0)
      complain($sformatf("a frame of %0d lines stopped at row %0d column %0d, not after row %0d", field(0, F_HEIGHT) - 4,
                         rx_row, rx_column, rows - 1));
    cut_serial = rx_serial;
    cut_least = rows;
    cut_most = rows;
    run_frame(1);
    wait_output(drain_ns(1));
    check_drops(1'b1);

    waiting_frame_dropped();
    early_sof();
    tiny_frames();
  endtask

  // Frame 0 is held at the output by disp_ready, frame 1 is taken in full and waits, and the pix_sof of a third
  // frame then drops the waiting one without output and cuts the first short after the row being sent. The
  // output is released soon after, before the third frame's census rows are overwritten.
  task automatic waiting_frame_dropped();
    int first;
    int waiting;

    ready_force_low = 1'b1;
    run_frame(0);
    first = next_serial - 1;
    waiting = next_serial++;
    program_frame(1);
    fork
      send_frame(1, waiting, field(1, F_VBLANK));
    join_none
    #1;
    wait_pixels_done();
    cut_serial = first;
    cut_least = rx_active && rx_serial == first ? rx_row + (rx_column > 0 ? 1 : 0) : 0;
    cut_most = rx_active && rx_serial == first ? rx_row + (rx_column > rx_width - 48 ? 2 : 1) : 1;
    $display("note %0.1f ns: frame %0d waits while frame %0d is held at row %0d column %0d", $realtime, waiting, first,
             rx_row, rx_column);
    run_frame(0, 1'b0);
    while (tag_serial != next_serial - 1 || tag_column < 0) @(posedge clk_pix);
    wait_core(200);
    ready_force_low = 1'b0;
    wait_pixels_done();
    wait_output(drain_ns(0));
    if (rx_serial != next_serial - 1) complain($sformatf("frame %0d was sent last, not the third frame", rx_serial));
    for (int row = 0; row < field(0, F_HEIGHT); row++)
      if (row_result[(next_serial - 1) % SERIALS][row] != ROW_EXACT)
        complain($sformatf("row %0d of the frame after the dropped waiting frame is not exact", row));
    check_drops(1'b1);
  endtask

  // The next frame's pix_sof comes in the middle of line 6 of frame 0, with no blanking before it. Frame 0 is cut
  // short after the row being sent, the rows whose census window meets line 6 are not judged, and the next frame
  // comes out whole.
  task automatic early_sof();
    int first;
    int next;
    int line;

    line = 6;
    first = next_serial++;
    next = next_serial++;
    program_frame(0);
    expect_frame(0, first);
    expect_frame(1, next);
    loose_serial = first;
    loose_row = line - 2;
    loose_last = line + 2;
    pixels_lines = line + 1;
    short_line = line;
    short_length = field(0, F_WIDTH) / 2;
    fork
      begin
        send_frame(0, first, field(0, F_VBLANK));
        pixels_lines = 0;
        short_line = -1;
        cut_serial = first;
        cut_least = rx_row + (rx_column > 0 ? 1 : 0);
        cut_most = rx_row + (rx_column > rx_width - 48 ? 2 : 1);
        send_frame(1, next, 0);
      end
    join_none
    #1;

    // Frame 1's values are written once frame 0 has been captured, and wait for the next frame.
    while (tag_serial != first || tag_column < 0) @(posedge clk_pix);
    #1000;
    bus_ops.delete();
    queue_write(WIDTH, field(1, F_WIDTH));
    queue_write(HEIGHT, field(1, F_HEIGHT));
    queue_write(DISP_MAX, field(1, F_DISP_MAX));
    queue_write(UNIQUENESS, field(1, F_UNIQUENESS));
    queue_write(CTRL, field(1, F_ENABLE));
    bus_execute();
    wait_pixels_done();
    wait_output(drain_ns(1));
    for (int row = 0; row < field(1, F_HEIGHT); row++)
      if (row_result[next % SERIALS][row] != ROW_EXACT)
        complain($sformatf("row %0d of the frame whose pix_sof cut the frame before is not exact", row));
    loose_serial = -1;
    loose_last = STAMP_LINES;
    check_drops(1'b1);
  endtask

  // Frames of one to five pairs, each followed by a whole frame whose pix_sof comes zero to two clocks after the last
  // pair. The short frame may send its border rows 0 and 1, and the whole frame must then come out once, exact.
  task automatic tiny_frames();
    int pairs [10] = '{1, 1, 2, 2, 2, 3, 4, 5, 5, 5};
    int idle [10] = '{0, 2, 0, 1, 2, 1, 0, 0, 1, 2};
    int next;

    cut_serial = -1;
    program_frame(2);
    #2000;
    foreach (pairs[trial]) begin
      next = next_serial + 1;
      expect_frame(2, next);
      restart_serial = next;
      send_head(2, next_serial, pairs[trial]);
      next_serial += 2;
      fork
        send_frame(2, next, idle[trial]);
      join_none
      #1;
      wait_pixels_done();
      wait_output(drain_ns(2));
      for (int row = 0; row < field(2, F_HEIGHT); row++)
        if (row_result[next % SERIALS][row] != ROW_EXACT)
          complain($sformatf("row %0d of the frame after a frame of %0d pairs and %0d idle clocks is not exact", row,
                             pairs[trial], idle[trial]));
      restart_serial = -1;
      check_drops(1'b1);
    end
  endtask

  // Frames in which nearly every row is dropped. The first are checked frame by frame, then DROP_COUNT is left unread
  // until more rows have been dropped than it holds. This run takes minutes and stays out of the signoff bench.
  task automatic test_drop_wrap();
    int frames;
    int unread;

    for (int frame = 0; frame < 3; frame++) begin
      run_frame(0);
      wait_output(drain_ns(0));
      check_drops(1'b0);
    end

    // unread until the count must have reached the hold
    frames = 0;
    while (drops_definite < COUNT_HOLD) begin
      run_frame(0);
      wait_output(drain_ns(0));
      frames++;
    end

    // ROW_DROPPED is cleared at the hold, and the drops of one more frame must set it again
    #1000;
    bus_ops.delete();
    queue_write(STATUS, 32'd1);
    queue_read(STATUS, 32'd0, 32'd1);
    bus_execute();
    run_frame(0);
    wait_output(drain_ns(0));
    unread = drops_definite;
    #1000;
    bus_ops.delete();
    queue_read(STATUS, 32'd1, 32'd1);
    queue_read(DROP_COUNT, COUNT_HOLD);
    queue_read(DROP_COUNT, 32'd0);
    bus_execute();
    $display("note: %0d frames, at least %0d rows dropped unread, DROP_COUNT read %0d", frames + 1, unread,
             bus_ops[1].rdata);
    if (!count_held) complain("DROP_COUNT never read 65,535");
    drops_checked = drops_read;
    drops_definite = 0;
    drops_possible = 0;
    drop_flag = 1'b1;

    // counting starts afresh after the read at the hold
    run_frame(0);
    wait_output(drain_ns(0));
    check_drops(1'b0);
    $display("note: %0d rows counted by reads that did not meet the hold", drop_total);
  endtask

  task automatic test_random();
    pixels_extra = 1'b1;
    extra_lines = 3;
    for (int frame = 0; frame < frame_count; frame++) begin
      ready_mode = $urandom_range(2, 0);
      ready_percent = $urandom_range(90, 30);
      $display("note: frame %0d, disp_ready mode %0d at %0d%%", frame, ready_mode, ready_percent);
      run_frame(frame);
      wait_output(drain_ns(frame));
    end
    ready_mode = READY_ALWAYS;
    check_drops(1'b0);
  endtask

  // MAIN
  initial begin
    int seed;

    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    hresetn = 1'b1;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_sol = 1'b0;
    pix_ref = 8'd0;
    pix_tgt = 8'd0;
    disp_ready = 1'b0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd0;
    hwdata = 32'd0;
    bus_hold = 1'b0;
    bus_wait_free = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'd0;
    core_cycles = 0;
    errors = 0;
    printed = 0;
    tag_serial = -1;
    tag_line = 0;
    tag_column = -1;
    tag_width = 0;
    pixel_abort = 1'b0;
    pixels_extra = 1'b0;
    pixels_lines = 0;
    extra_lines = 0;
    short_last = 0;
    short_line = -1;
    short_length = 0;
    pixels_busy = 0;
    next_serial = 0;
    sof_count = 0;
    judge_core = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_force_low = 1'b0;
    burst_left = 0;
    burst_level = 1'b0;
    held_pending = 1'b0;
    held_data = 16'd0;
    held_sof = 1'b0;
    held_eol = 1'b0;
    rx_active = 1'b0;
    rx_frame = 0;
    rx_serial = -1;
    rx_row = 0;
    rx_column = 0;
    rx_width = 0;
    rx_height = 0;
    rx_words = 0;
    loose_serial = -1;
    loose_row = 0;
    loose_last = STAMP_LINES;
    rows_skipped = 0;
    cut_serial = -1;
    cut_least = 0;
    cut_most = 0;
    restart_serial = -1;
    drops_definite = 0;
    drops_possible = 0;
    row_cycles_most = 0;
    drop_flag = 1'b0;
    drop_total = 0;
    drops_read = 0;
    drops_checked = 0;
    drops_since_core = 0;
    count_held = 1'b0;
    for (int serial = 0; serial < SERIALS; serial++) begin
      for (int line = 0; line < STAMP_LINES; line++) begin
        census_start[serial][line] = NEVER;
        line_done[serial][line] = NEVER;
        row_result[serial][line] = ROW_MISSING;
        row_blank[serial][line] = 1'b0;
        row_first_ns[serial][line] = 0.0;
        row_last_ns[serial][line] = 0.0;
      end
      sof_ns[serial] = 0.0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    frame_table[0] = 32'd0;
    $readmemh({"tests/cases/", test_name, "/frames.hex"}, frame_table);
    $readmemh({"tests/cases/", test_name, "/pixels.hex"}, pixel_words);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_words);
    frame_count = int'(frame_table[0]);
    if (frame_count < 1 || frame_count > (TABLE_WORDS - 1) / FIELDS) finish_now($sformatf("no frames in tests/cases/%s", test_name));
    for (int frame = 0; frame < frame_count; frame++)
      if (field(frame, F_HEIGHT) > STAMP_LINES || field(frame, F_WIDTH) > 1024)
        finish_now($sformatf("case frame %0d is larger than the bench keeps", frame));
    $display("note: run %s, %0d frames, clk_core %0.3f ns", test_name, frame_count, core_period);

    // every reset asserted, then released apart
    #0.5;
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    hresetn = 1'b0;

    // From a random start a register whose reset saw no falling edge is
    // cleared only by the first clock edge under reset, so judge from the second.
    repeat (2) @(posedge clk_core);
    #(SKEW);
    judge_core = 1'b1;
    #200;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_pixel_reset();
    @(posedge hclk);
    #(SKEW);
    hresetn = 1'b1;
    wait_pixels(8);

    case (test_name)
      "workload": test_workload();
      "stale_targets": test_plain();
      "slow_ready_60": test_slow_ready(60);
      "slow_ready_40": test_slow_ready(40);
      "resets": test_resets();
      "edge_disparities": test_plain();
      "ahb": test_ahb();
      "config": test_config();
      "row_abort": test_row_abort();
      "capture": test_capture();
      "pixel_reset": test_pixel_reset();
      "random": test_random();
      "drop_wrap": test_drop_wrap();
      default: complain($sformatf("unknown run %s", test_name));
    endcase

    // nothing more may arrive
    wait_core(2000);
    if (expected_frames.size() != 0 || rx_active) complain("frames still expected at the end of the run");
    finish_now("");
  end

endmodule
