// Forcing bench that splits one edge of each lone reset between the registers it reaches.
`timescale 1ns/1ps

module dse_reset_split_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 8.474;
  localparam real PIXEL_PERIOD = 26.936;
  localparam real BUS_PERIOD = 16.666;
  localparam real SKEW = 1.0;
  localparam real LEAD = 1.0;  // reset assertion ahead of the edge it splits
  localparam real TIMEOUT_NS = 200000.0;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #5.9;
    forever #(PIXEL_PERIOD / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #3.7;
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  // FRAMES
  // Rows of one strip pass take about 40 core cycles, well inside a line of 40 pixel clocks. The drop frames
  // search all 512 disparities on lines with no blanking, so most of their rows are skipped.
  localparam int WIDTH = 16;
  localparam int HEIGHT = 12;
  localparam int DISP_MAX = 31;
  localparam int LINE = 40;
  localparam int VBLANK = 40;
  localparam int CUT_ROW = 4;
  localparam int CUT_COLUMN = 6;
  localparam int CAPTURE_HEIGHT = 10;
  localparam int DROP_HEIGHT = 16;
  localparam int DROP_DISP_MAX = 511;
  localparam int DROP_ATTEMPTS = 4;

  // ADDRESSES
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] WIDTH_REGISTER = 12'h008;
  localparam logic [11:0] HEIGHT_REGISTER = 12'h00C;
  localparam logic [11:0] DISP_MAX_REGISTER = 12'h010;
  localparam logic [11:0] UNIQUENESS = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] DROP_COUNT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4453_4531;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // DESIGN PORTS
  logic        rst_pix_n;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_sol;
  logic [7:0]  pix_ref;
  logic [7:0]  pix_tgt;
  logic        rst_core_n;
  logic        disp_valid;
  logic        disp_ready;
  logic [15:0] disp_data;
  logic        disp_sof;
  logic        disp_eol;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign hready = hreadyout;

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

  // REPORTING
  int errors = 0;
  int check_errors = 0;

  task automatic complain(input string text);
    errors++;
    check_errors++;
    $display("FAIL %0.1f ns: %s", $realtime, text);
  endtask

  task automatic finish_now();
    $display("%0d errors", errors);
    if (errors == 0) $display("SPLIT PASS");
    else $display("SPLIT FAIL");
    $finish;
  endtask

  task automatic begin_check(input string name);
    check_errors = 0;
    $display("note %0.1f ns: check %s", $realtime, name);
  endtask

  task automatic end_check(input string name);
    $display("note %0.1f ns: check %s %s", $realtime, name, check_errors == 0 ? "passed" : "failed");
  endtask

  initial begin
    #(TIMEOUT_NS);
    complain("watchdog: the run did not finish");
    finish_now();
  end

  // AHB-LITE MASTER
  // One transfer at a time, the address phase driven after an edge and the response sampled in the data phase.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error);
    int cycles;
    @(posedge hclk);
    #(SKEW);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #(SKEW);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = data;
    #(SKEW);
    error = 1'b0;
    cycles = 1;
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1) error = 1'b1;
      if (cycles > 8) begin
        complain($sformatf("no response to the transfer at 0x%03h", address));
        finish_now();
      end
      @(posedge hclk);
      #(2.0 * SKEW);
      cycles++;
    end
    if (hresp !== 1'b0) error = 1'b1;
    rdata = hrdata;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    transfer(1'b1, address, data, rdata, error);
    if (error) complain($sformatf("write 0x%08h to 0x%03h answered ERROR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, 32'd0, data, error);
    if (error) complain($sformatf("read of 0x%03h answered ERROR", address));
    if ($isunknown(data)) complain($sformatf("read of 0x%03h returned 0x%08h", address, data));
  endtask

  task automatic program_frame(input int width, input int height, input int disp_max);
    write_register(WIDTH_REGISTER, width);
    write_register(HEIGHT_REGISTER, height);
    write_register(DISP_MAX_REGISTER, disp_max);
    write_register(UNIQUENESS, 32'd0);
    write_register(CTRL, 32'd1);
  endtask

  // RESETS
  task automatic reset_all();
    @(posedge clk_pix);
    #(SKEW);
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge clk_pix);
    #(SKEW);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge clk_pix);
  endtask

  // PIXEL SOURCE
  // A frame stops where it is when rst_pix_n is asserted.
  bit sending = 1'b0;
  int line_sent = 0;

  task automatic send_frame(input int width, input int height, input int line_period, input int vblank);
    sending = 1'b1;
    repeat (vblank) begin
      @(posedge clk_pix);
      #(SKEW);
      pix_valid = 1'b0;
    end
    for (int line = 0; line < height; line++) begin
      line_sent = line;
      for (int clock = 0; clock < line_period; clock++) begin
        @(posedge clk_pix);
        #(SKEW);
        if (!rst_pix_n) begin
          pix_valid = 1'b0;
          pix_sof = 1'b0;
          pix_sol = 1'b0;
          sending = 1'b0;
          return;
        end
        pix_valid = clock < width;
        pix_sof = line == 0 && clock == 0;
        pix_sol = clock == 0;
        pix_ref = 8'($urandom);
        pix_tgt = 8'($urandom);
      end
    end
    @(posedge clk_pix);
    #(SKEW);
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_sol = 1'b0;
    sending = 1'b0;
  endtask

  // DISPARITY RECEIVER
  int frames_out = 0;
  int row_out = 0;
  int column_out = 0;
  int valid_out = 0;
  int words_out = 0;
  int ended_frame[$];
  int ended_row[$];
  int ended_words[$];
  int ended_valid[$];
  real ended_ns[$];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      row_out = 0;
      column_out = 0;
      valid_out = 0;
    end else if (disp_valid === 1'b1 && disp_ready === 1'b1) begin
      words_out++;
      if (disp_sof === 1'b1) begin
        frames_out++;
        row_out = 0;
        column_out = 0;
        valid_out = 0;
      end
      if (disp_data[15] === 1'b0) valid_out++;
      if (disp_eol === 1'b1) begin
        ended_frame.push_back(frames_out);
        ended_row.push_back(row_out);
        ended_words.push_back(column_out + 1);
        ended_valid.push_back(valid_out);
        ended_ns.push_back($realtime);
        row_out++;
        column_out = 0;
        valid_out = 0;
      end else begin
        column_out++;
      end
    end
  end

  task automatic forget_rows();
    ended_frame.delete();
    ended_row.delete();
    ended_words.delete();
    ended_valid.delete();
    ended_ns.delete();
  endtask

  task automatic wait_rows(input int frame, input int rows, input real limit_ns);
    real start;
    start = $realtime;
    while (!(frames_out == frame && row_out >= rows) && $realtime - start < limit_ns) @(posedge clk_core);
  endtask

  // Rows of one output frame that ended after a time, and whether each of them has WIDTH words.
  task automatic rows_after(input int frame, input real after_ns, input int width,
                            output int count, output int first, output int last, output int valid, output int short);
    count = 0;
    first = -1;
    last = -1;
    valid = 0;
    short = 0;
    for (int i = 0; i < ended_frame.size(); i++) begin
      if (ended_frame[i] == frame && ended_ns[i] > after_ns) begin
        if (first < 0) first = ended_row[i];
        last = ended_row[i];
        valid += ended_valid[i];
        if (ended_words[i] != width) short++;
        count++;
      end
    end
  endtask

  // FORCED VALUES
  // Procedural forces cannot take task variables.
  logic cut_before;
  logic seen_before;

  // RST_PIX_N ALONE
  // The pixel reset is asserted while row CUT_ROW is being sent and the frame still has lines to come. On the edge
  // after the assertion out_cut keeps its old value, as if the reset reached in_taking first and out_cut later.
  task automatic check_pixel_reset();
    int frame_cut;
    real reset_ns;
    int line_reset;
    int count;
    int first;
    int last;
    int valid;
    int short;
    logic [31:0] value;

    begin_check("rst_pix_n alone");
    reset_all();
    program_frame(WIDTH, HEIGHT, DISP_MAX);
    read_register(DROP_COUNT, value);
    forget_rows();
    frame_cut = frames_out + 1;

    fork
      send_frame(WIDTH, HEIGHT, LINE, VBLANK);
      begin
        wait (frames_out == frame_cut && row_out == CUT_ROW && column_out >= CUT_COLUMN);
        @(posedge clk_core);
        #(CORE_PERIOD - LEAD);
        cut_before = dut.u_sequencer.out_cut;
        rst_pix_n = 1'b0;
        reset_ns = $realtime;
        line_reset = line_sent;
        if (!sending) complain("the frame had all its lines in before rst_pix_n");
        #(LEAD / 2.0);
        force dut.u_sequencer.out_cut = cut_before;
        @(posedge clk_core);
        #(LEAD / 2.0);
        release dut.u_sequencer.out_cut;
      end
    join
    $display("note %0.1f ns: rst_pix_n asserted at row %0d column %0d of output frame %0d, in input line %0d", reset_ns,
             CUT_ROW, CUT_COLUMN, frame_cut, line_reset);

    repeat (20) @(posedge clk_pix);
    #(SKEW);
    rst_pix_n = 1'b1;
    repeat (10) @(posedge clk_pix);
    send_frame(WIDTH, HEIGHT, LINE, VBLANK);
    wait_rows(frame_cut + 1, HEIGHT, 2.0 * HEIGHT * LINE * PIXEL_PERIOD);
    #(4.0 * LINE * PIXEL_PERIOD);

    // the cut frame
    rows_after(frame_cut, reset_ns, WIDTH, count, first, last, valid, short);
    if (count == 0) complain($sformatf("row %0d, being sent at the reset, did not end", CUT_ROW));
    else if (first != CUT_ROW) complain($sformatf("the first row ended after the reset was row %0d, not row %0d", first, CUT_ROW));
    if (count > 1)
      complain($sformatf("the cut frame went on after row %0d: rows %0d to %0d were sent, %0d valid words among them",
                         CUT_ROW, CUT_ROW + 1, last, valid));
    if (short > 0) complain($sformatf("%0d rows of the cut frame did not have %0d words", short, WIDTH));

    // the next frame
    rows_after(frame_cut + 1, reset_ns, WIDTH, count, first, last, valid, short);
    if (count != HEIGHT || first != 0 || last != HEIGHT - 1)
      complain($sformatf("the frame after the reset gave %0d rows, %0d to %0d, not 0 to %0d", count, first, last, HEIGHT - 1));
    if (short > 0) complain($sformatf("%0d rows of the frame after the reset did not have %0d words", short, WIDTH));
    if (frames_out != frame_cut + 1) complain($sformatf("%0d frames began after the cut frame, not one", frames_out - frame_cut));
    read_register(DROP_COUNT, value);
    if (value !== 32'd0) complain($sformatf("DROP_COUNT read %0d after the cut and the next frame", value));
    end_check("rst_pix_n alone");
  endtask

  // HRESETN AT THE CAPTURE
  // The host reset is asserted just before the edge on which the core samples the snapshot. On that edge the
  // snapshot registers take the programmed values, as if the reset had reached the capture state first.
  task automatic check_host_reset();
    int words_before;
    real reset_ns;
    logic [31:0] value;

    begin_check("hresetn at the capture");
    reset_all();
    program_frame(WIDTH, CAPTURE_HEIGHT, DISP_MAX);
    #1000;
    words_before = words_out;

    fork
      send_frame(WIDTH, CAPTURE_HEIGHT, LINE, VBLANK);
      begin
        forever begin
          @(negedge clk_core);
          if (dut.u_sequencer.capture_state == dut.u_sequencer.CAPTURE_WAIT && dut.u_sequencer.ack_synced == dut.u_sequencer.cfg_req) break;
        end
        #(CORE_PERIOD / 2.0 - LEAD);
        hresetn = 1'b0;
        reset_ns = $realtime;
        #(LEAD / 2.0);
        force dut.u_sequencer.frame_enable = 1'b1;
        force dut.u_sequencer.in_width = 11'(WIDTH);
        force dut.u_sequencer.in_height = 11'(CAPTURE_HEIGHT);
        force dut.u_sequencer.in_disp_max = 9'(DISP_MAX);
        force dut.u_sequencer.in_uniqueness = 4'd0;
        @(posedge clk_core);
        #(LEAD / 2.0);
        if (dut.u_sequencer.capture_state == dut.u_sequencer.CAPTURE_WAIT) complain("the capture did not sample on the forced edge");
        release dut.u_sequencer.frame_enable;
        release dut.u_sequencer.in_width;
        release dut.u_sequencer.in_height;
        release dut.u_sequencer.in_disp_max;
        release dut.u_sequencer.in_uniqueness;
        $display("note %0.1f ns: hresetn asserted %0.1f ns before the capture sample", reset_ns, LEAD);
        repeat (4) @(posedge hclk);
        #(SKEW);
        hresetn = 1'b1;
      end
    join
    #(6.0 * LINE * PIXEL_PERIOD);

    if (words_out != words_before)
      complain($sformatf("the frame captured across hresetn gave %0d words in %0d rows; reset ENABLE 0 gives none",
                         words_out - words_before, (words_out - words_before) / WIDTH));
    read_register(CTRL, value);
    if (value !== 32'd0) complain($sformatf("CTRL read 0x%08h after hresetn", value));
    end_check("hresetn at the capture");
  endtask

  // RST_CORE_N ALONE
  // The core reset is asserted with the drop toggle at 1 and the count read. On the hclk edge after the assertion
  // drop_seen keeps its old value, as if the reset reached the drop synchronizer first.
  task automatic check_core_reset();
    int drops;
    int height;
    int frame;
    logic [31:0] value;

    begin_check("rst_core_n alone");
    reset_all();
    read_register(DROP_COUNT, value);

    // an odd number of drops since the core reset
    drops = 0;
    height = DROP_HEIGHT;
    for (int attempt = 0; attempt < DROP_ATTEMPTS && drops % 2 == 0; attempt++) begin
      program_frame(WIDTH, height, DROP_DISP_MAX);
      frame = frames_out + 1;
      send_frame(WIDTH, height, WIDTH, VBLANK);
      wait_rows(frame, height, 4.0 * height * LINE * PIXEL_PERIOD);
      repeat (20) @(posedge hclk);
      read_register(DROP_COUNT, value);
      drops += int'(value);
      $display("note %0.1f ns: %0d rows dropped in a frame of %0d lines, %0d in all", $realtime, value, height, drops);
      height++;
    end
    if (drops % 2 == 0) complain($sformatf("no odd number of drops: %0d", drops));
    if (dut.u_sequencer.drop_event !== 1'b1) complain("the core's drop toggle is not 1");

    write_register(STATUS, 32'd1);
    read_register(STATUS, value);
    if (value[0] !== 1'b0) complain("ROW_DROPPED did not clear");
    read_register(DROP_COUNT, value);
    if (value !== 32'd0) complain($sformatf("DROP_COUNT read %0d with no drop since the last read", value));

    @(posedge hclk);
    #(BUS_PERIOD - LEAD);
    seen_before = dut.u_ahb_regs.drop_seen;
    if (seen_before !== 1'b1) complain("drop_seen is not 1 before rst_core_n");
    rst_core_n = 1'b0;
    #(LEAD / 2.0);
    force dut.u_ahb_regs.drop_seen = seen_before;
    @(posedge hclk);
    #(LEAD / 2.0);
    release dut.u_ahb_regs.drop_seen;
    repeat (8) @(posedge hclk);
    #(SKEW);
    rst_core_n = 1'b1;
    repeat (8) @(posedge hclk);

    read_register(STATUS, value);
    if (value[0] !== 1'b0) complain("ROW_DROPPED set by rst_core_n alone");
    read_register(DROP_COUNT, value);
    if (value !== 32'd0) complain($sformatf("DROP_COUNT read %0d after rst_core_n alone", value));
    end_check("rst_core_n alone");
  endtask

  // MAIN
  initial begin
    logic [31:0] value;

    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    hresetn = 1'b0;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_sol = 1'b0;
    pix_ref = 8'd0;
    pix_tgt = 8'd0;
    disp_ready = 1'b1;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd0;
    hwdata = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'd0;
    #200;
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge clk_pix);
    read_register(ID, value);
    if (value !== ID_VALUE) complain($sformatf("ID read 0x%08h", value));

    check_pixel_reset();
    check_host_reset();
    check_core_reset();
    finish_now();
  end

endmodule
