`timescale 1ns/1ps

module dse_drop_hold_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 8.474;
  localparam real PIXEL_PERIOD = 26.936;
  localparam real BUS_PERIOD = 16.666;
  localparam real SKEW = 1.0;
  localparam real TIMEOUT_NS = 500000.0;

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

  // FRAME
  // Lines of 16 pixels with no blanking are too short for the passes of the full disparity range, so nearly every
  // row after the first searched one is skipped at its start, one a line.
  localparam int WIDTH = 16;
  localparam int HEIGHT = 16;
  localparam int DISP_MAX = 511;
  localparam int VBLANK = 100;
  localparam int LEAST_DROPS = 8;

  // DROP COUNT
  localparam int HOLD = 65535;
  localparam int SHORT = 4;  // drops short of the hold when the count is loaded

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

  task automatic complain(input string text);
    errors++;
    $display("FAIL %0.1f ns: %s", $realtime, text);
  endtask

  task automatic finish_now();
    $display("%0d errors", errors);
    if (errors == 0) $display("HOLD PASS");
    else $display("HOLD FAIL");
    $finish;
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

  task automatic expect_count(input int expected, input string when);
    logic [31:0] count;
    read_register(DROP_COUNT, count);
    $display("note %0.1f ns: DROP_COUNT %0d %s", $realtime, count, when);
    if (count !== 32'(expected)) complain($sformatf("DROP_COUNT read %0d %s, expected %0d", count, when, expected));
  endtask

  // COUNT LOAD
  // The count flip-flops take the value at one hclk edge, with the bus idle and no drop pending. In the netlist the
  // D pins of the scan flip-flops are forced, since a cell's state cannot be written, and scan_en holds them on D.
  logic [15:0] load_value;

  task automatic load_count(input logic [15:0] value);
    load_value = value;
    @(negedge hclk);
`ifdef NETLIST
    force dut.\u_ahb_regs.drop_count[0]$_DFFE_PN0P_ .D = load_value[0];
    force dut.\u_ahb_regs.drop_count[1]$_DFFE_PN0P_ .D = load_value[1];
    force dut.\u_ahb_regs.drop_count[2]$_DFFE_PN0P_ .D = load_value[2];
    force dut.\u_ahb_regs.drop_count[3]$_DFFE_PN0P_ .D = load_value[3];
    force dut.\u_ahb_regs.drop_count[4]$_DFFE_PN0P_ .D = load_value[4];
    force dut.\u_ahb_regs.drop_count[5]$_DFFE_PN0P_ .D = load_value[5];
    force dut.\u_ahb_regs.drop_count[6]$_DFFE_PN0P_ .D = load_value[6];
    force dut.\u_ahb_regs.drop_count[7]$_DFFE_PN0P_ .D = load_value[7];
    force dut.\u_ahb_regs.drop_count[8]$_DFFE_PN0P_ .D = load_value[8];
    force dut.\u_ahb_regs.drop_count[9]$_DFFE_PN0P_ .D = load_value[9];
    force dut.\u_ahb_regs.drop_count[10]$_DFFE_PN0P_ .D = load_value[10];
    force dut.\u_ahb_regs.drop_count[11]$_DFFE_PN0P_ .D = load_value[11];
    force dut.\u_ahb_regs.drop_count[12]$_DFFE_PN0P_ .D = load_value[12];
    force dut.\u_ahb_regs.drop_count[13]$_DFFE_PN0P_ .D = load_value[13];
    force dut.\u_ahb_regs.drop_count[14]$_DFFE_PN0P_ .D = load_value[14];
    force dut.\u_ahb_regs.drop_count[15]$_DFFE_PN0P_ .D = load_value[15];
    @(negedge hclk);
    release dut.\u_ahb_regs.drop_count[0]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[1]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[2]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[3]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[4]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[5]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[6]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[7]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[8]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[9]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[10]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[11]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[12]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[13]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[14]$_DFFE_PN0P_ .D;
    release dut.\u_ahb_regs.drop_count[15]$_DFFE_PN0P_ .D;
`else
    force dut.u_ahb_regs.drop_count = load_value;
    @(negedge hclk);
    release dut.u_ahb_regs.drop_count;
`endif
  endtask

  // PIXEL SOURCE
  task automatic send_frame();
    repeat (VBLANK) begin
      @(posedge clk_pix);
      #(SKEW);
      pix_valid = 1'b0;
    end
    for (int line = 0; line < HEIGHT; line++) begin
      for (int column = 0; column < WIDTH; column++) begin
        @(posedge clk_pix);
        #(SKEW);
        pix_valid = 1'b1;
        pix_sof = line == 0 && column == 0;
        pix_sol = column == 0;
        pix_ref = 8'($random);
        pix_tgt = 8'($random);
      end
    end
    @(posedge clk_pix);
    #(SKEW);
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_sol = 1'b0;
  endtask

  // DISPARITY RECEIVER
  int rows_sent = 0;

  always @(posedge clk_core)
    if (rst_core_n && disp_valid === 1'b1 && disp_ready && disp_eol === 1'b1) rows_sent <= rows_sent + 1;

  // DROP WATCH
  // Each drop sets ROW_DROPPED, which is read and cleared again until the frame's rows have all been sent. Drops
  // come a line apart, about 26 hclk cycles, so none falls between a read that sees the bit and the clear.
  task automatic watch_drops(input int rows, output int drops);
    logic [31:0] status;
    drops = 0;
    while (rows_sent < rows) begin
      read_register(STATUS, status);
      if (status[0] === 1'b1) begin
        drops++;
        write_register(STATUS, 32'd1);
      end
    end
    #1000;
    read_register(STATUS, status);
    if (status[0] === 1'b1) begin
      drops++;
      write_register(STATUS, 32'd1);
    end
  endtask

  task automatic run_frame(input int frame, output int drops);
    fork
      send_frame();
      watch_drops((frame + 1) * HEIGHT, drops);
    join
    $display("note %0.1f ns: frame %0d sent, %0d drops seen by ROW_DROPPED", $realtime, frame, drops);
  endtask

  // MAIN
  initial begin
    int drops;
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

    // configuration
    read_register(ID, value);
    if (value !== ID_VALUE) complain($sformatf("ID read 0x%08h", value));
    write_register(WIDTH_REGISTER, WIDTH);
    write_register(HEIGHT_REGISTER, HEIGHT);
    write_register(DISP_MAX_REGISTER, DISP_MAX);
    write_register(UNIQUENESS, 32'd0);
    write_register(CTRL, 32'd1);
    expect_count(0, "after reset");

    // real drops counted from 0
    run_frame(0, drops);
    if (drops < LEAST_DROPS) complain($sformatf("only %0d rows were dropped in a frame", drops));
    expect_count(drops, "after the first frame");
    expect_count(0, "on the second read");

    // load, shown by a read, then load again
    load_count(16'(HOLD - SHORT));
    expect_count(HOLD - SHORT, "after the load");
    expect_count(0, "after the read of the loaded count");
    load_count(16'(HOLD - SHORT));

    // real drops past the hold, each of them setting ROW_DROPPED
    run_frame(1, drops);
    if (drops <= SHORT) complain($sformatf("only %0d rows were dropped, not enough to pass the hold", drops));
    else $display("note: %0d drops set ROW_DROPPED after the count reached %0d", drops - SHORT, HOLD);
    expect_count(HOLD, "after drops past the hold");
    expect_count(0, "on the read after the hold");

    // counting afresh
    run_frame(2, drops);
    expect_count(drops, "after the frame that follows the hold");
    finish_now();
  end

endmodule
