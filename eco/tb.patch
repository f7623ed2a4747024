diff -ruN a/tb/drop_hold.sh b/tb/drop_hold.sh
--- a/tb/drop_hold.sh
+++ b/tb/drop_hold.sh
@@ -0,0 +1,112 @@
+#!/usr/bin/env bash
+# usage: tb/drop_hold.sh rtl SRC_ROOT | netlist TOP_V SLICE_V
+set -u -o pipefail
+
+caller=$PWD
+cd "$(dirname "$0")/.."
+
+usage="usage: $0 rtl SRC_ROOT | netlist TOP_V SLICE_V"
+
+fail() {
+    for line in "$@"; do
+        echo "FAIL $line"
+    done
+    echo "DROP HOLD FAIL"
+    exit 1
+}
+
+absolute() {
+    case "$1" in
+        /*) echo "$1" ;;
+        *) echo "$caller/$1" ;;
+    esac
+}
+
+# TOOLS AND KIT MODELS
+for tool in iverilog vvp python3 timeout; do
+    command -v "$tool" >/dev/null || fail "missing tool: $tool"
+done
+[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
+
+kit=$PDK_ROOT/ihp-sg13g2/libs.ref
+cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
+models=(
+    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
+    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
+    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
+    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
+    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
+)
+
+# DESIGN FILES
+mode=${1:-}
+defines=()
+case "$mode" in
+    rtl)
+        [ $# -eq 2 ] || fail "$usage"
+        root=$(absolute "$2")
+        [ -f "$root/designs/dse_top.json" ] || fail "missing file $root/designs/dse_top.json"
+        design=()
+        while read -r file; do
+            design+=("$root/$file")
+        done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/dse_top.json")
+        [ ${#design[@]} -gt 0 ] || fail "$root/designs/dse_top.json lists no RTL files"
+        ;;
+    netlist)
+        [ $# -eq 3 ] || fail "$usage"
+        design=("$(absolute "$2")" "$(absolute "$3")")
+        defines=(-DNETLIST)
+        ;;
+    *)
+        fail "$usage"
+        ;;
+esac
+
+missing=()
+for file in "${design[@]}" "${models[@]}" "$cells" tb/dse_drop_hold_tb.sv; do
+    [ -f "$file" ] || missing+=("missing file $file")
+done
+[ ${#missing[@]} -eq 0 ] || fail "${missing[@]}"
+
+work=${DROP_HOLD_DIR:-build/drop_hold/$mode}
+mkdir -p "$work"
+
+# FLOP DELAY
+# A routed netlist has clock buffers, and with cells of no delay a flop
+# behind more of them than its neighbour would take the neighbour's new
+# value in the same edge. A run-time copy of the cell models gives every
+# flop's outputs 0.1 ns.
+if [ "$mode" = netlist ]; then
+    sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$cells" > "$work/sg13g2_stdcell_delayed.v"
+    delayed=$(grep -cE 'buf #0\.1 \((Q|Q_N),' "$work/sg13g2_stdcell_delayed.v")
+    [ "$delayed" -gt 0 ] || fail "no flop output found to delay in the cell models"
+    cells=$work/sg13g2_stdcell_delayed.v
+fi
+
+# BUILD
+# The bench comes first, so that its timescale holds for the design files.
+# Icarus prints a sorry for each conditional specify path of the kit's
+# cells and each constant select in an always_comb, neither of which
+# changes a result without timing.
+iverilog -g2012 -gsupported-assertions -DFUNCTIONAL "${defines[@]}" -s dse_drop_hold_tb -o "$work/drop_hold.vvp" \
+    tb/dse_drop_hold_tb.sv "${design[@]}" "${models[@]}" "$cells" > "$work/compile.log" 2>&1
+status=$?
+
+harmless='sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)'
+mapfile -t problems < <(grep -E '(: |^)(syntax error|error:|sorry:)' "$work/compile.log" | grep -Ev "$harmless" | head -5)
+if [ $status -ne 0 ] || [ ${#problems[@]} -gt 0 ]; then
+    [ ${#problems[@]} -gt 0 ] || problems=("iverilog exited with $status")
+    fail "${problems[@]/#/compile: }"
+fi
+
+# RUN
+timeout "${DROP_HOLD_TIMEOUT:-900}" vvp -n "$work/drop_hold.vvp" > "$work/sim.log" 2>&1
+status=$?
+
+grep -E '^note' "$work/sim.log"
+mapfile -t failures < <(grep '^FAIL ' "$work/sim.log" | sed 's/^FAIL //')
+[ ${#failures[@]} -eq 0 ] || fail "${failures[@]}"
+[ $status -ne 124 ] || fail "vvp timed out"
+[ $status -eq 0 ] || fail "vvp exited with $status"
+grep -qx 'HOLD PASS' "$work/sim.log" || fail "the bench ended without a verdict"
+echo "DROP HOLD PASS"
diff -ruN a/tb/dse_drop_hold_tb.sv b/tb/dse_drop_hold_tb.sv
--- a/tb/dse_drop_hold_tb.sv
+++ b/tb/dse_drop_hold_tb.sv
@@ -0,0 +1,376 @@
+`timescale 1ns/1ps
+
+module dse_drop_hold_tb;
+
+  // CLOCKS
+  localparam real CORE_PERIOD = 8.474;
+  localparam real PIXEL_PERIOD = 26.936;
+  localparam real BUS_PERIOD = 16.666;
+  localparam real SKEW = 1.0;
+  localparam real TIMEOUT_NS = 500000.0;
+
+  logic clk_core = 1'b0;
+  logic clk_pix = 1'b0;
+  logic hclk = 1'b0;
+
+  initial begin
+    #1.3;
+    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
+  end
+
+  initial begin
+    #5.9;
+    forever #(PIXEL_PERIOD / 2.0) clk_pix = ~clk_pix;
+  end
+
+  initial begin
+    #3.7;
+    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
+  end
+
+  // FRAME
+  // Lines of 16 pixels with no blanking are too short for the passes of the full disparity range, so nearly every
+  // row after the first searched one is skipped at its start, one a line.
+  localparam int WIDTH = 16;
+  localparam int HEIGHT = 16;
+  localparam int DISP_MAX = 511;
+  localparam int VBLANK = 100;
+  localparam int LEAST_DROPS = 8;
+
+  // DROP COUNT
+  localparam int HOLD = 65535;
+  localparam int SHORT = 4;  // drops short of the hold when the count is loaded
+
+  // ADDRESSES
+  localparam logic [11:0] ID = 12'h000;
+  localparam logic [11:0] CTRL = 12'h004;
+  localparam logic [11:0] WIDTH_REGISTER = 12'h008;
+  localparam logic [11:0] HEIGHT_REGISTER = 12'h00C;
+  localparam logic [11:0] DISP_MAX_REGISTER = 12'h010;
+  localparam logic [11:0] UNIQUENESS = 12'h014;
+  localparam logic [11:0] STATUS = 12'h018;
+  localparam logic [11:0] DROP_COUNT = 12'h01C;
+  localparam logic [31:0] ID_VALUE = 32'h4453_4531;
+  localparam logic [1:0] IDLE = 2'b00;
+  localparam logic [1:0] NONSEQ = 2'b10;
+
+  // DESIGN PORTS
+  logic        rst_pix_n;
+  logic        pix_valid;
+  logic        pix_sof;
+  logic        pix_sol;
+  logic [7:0]  pix_ref;
+  logic [7:0]  pix_tgt;
+  logic        rst_core_n;
+  logic        disp_valid;
+  logic        disp_ready;
+  logic [15:0] disp_data;
+  logic        disp_sof;
+  logic        disp_eol;
+  logic        hresetn;
+  logic        hsel;
+  logic [11:0] haddr;
+  logic [1:0]  htrans;
+  logic        hwrite;
+  logic [2:0]  hsize;
+  logic [2:0]  hburst;
+  logic [3:0]  hprot;
+  logic [31:0] hwdata;
+  logic        hready;
+  logic [31:0] hrdata;
+  logic        hreadyout;
+  logic        hresp;
+  logic        scan_en;
+  logic        scan_mode;
+  logic [15:0] scan_in;
+  logic [15:0] scan_out;
+
+  assign hready = hreadyout;
+
+  dse_top dut (
+    .clk_pix    (clk_pix),
+    .rst_pix_n  (rst_pix_n),
+    .pix_valid  (pix_valid),
+    .pix_sof    (pix_sof),
+    .pix_sol    (pix_sol),
+    .pix_ref    (pix_ref),
+    .pix_tgt    (pix_tgt),
+    .clk_core   (clk_core),
+    .rst_core_n (rst_core_n),
+    .disp_valid (disp_valid),
+    .disp_ready (disp_ready),
+    .disp_data  (disp_data),
+    .disp_sof   (disp_sof),
+    .disp_eol   (disp_eol),
+    .hclk       (hclk),
+    .hresetn    (hresetn),
+    .hsel       (hsel),
+    .haddr      (haddr),
+    .htrans     (htrans),
+    .hwrite     (hwrite),
+    .hsize      (hsize),
+    .hburst     (hburst),
+    .hprot      (hprot),
+    .hwdata     (hwdata),
+    .hready     (hready),
+    .hrdata     (hrdata),
+    .hreadyout  (hreadyout),
+    .hresp      (hresp),
+    .scan_en    (scan_en),
+    .scan_mode  (scan_mode),
+    .scan_in    (scan_in),
+    .scan_out   (scan_out)
+  );
+
+  // REPORTING
+  int errors = 0;
+
+  task automatic complain(input string text);
+    errors++;
+    $display("FAIL %0.1f ns: %s", $realtime, text);
+  endtask
+
+  task automatic finish_now();
+    $display("%0d errors", errors);
+    if (errors == 0) $display("HOLD PASS");
+    else $display("HOLD FAIL");
+    $finish;
+  endtask
+
+  initial begin
+    #(TIMEOUT_NS);
+    complain("watchdog: the run did not finish");
+    finish_now();
+  end
+
+  // AHB-LITE MASTER
+  // One transfer at a time, the address phase driven after an edge and the response sampled in the data phase.
+  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
+                          output logic [31:0] rdata, output bit error);
+    int cycles;
+    @(posedge hclk);
+    #(SKEW);
+    hsel = 1'b1;
+    haddr = address;
+    htrans = NONSEQ;
+    hwrite = write;
+    hsize = 3'd2;
+    @(posedge hclk);
+    #(SKEW);
+    hsel = 1'b0;
+    htrans = IDLE;
+    hwdata = data;
+    #(SKEW);
+    error = 1'b0;
+    cycles = 1;
+    while (hreadyout !== 1'b1) begin
+      if (hresp === 1'b1) error = 1'b1;
+      if (cycles > 8) begin
+        complain($sformatf("no response to the transfer at 0x%03h", address));
+        finish_now();
+      end
+      @(posedge hclk);
+      #(2.0 * SKEW);
+      cycles++;
+    end
+    if (hresp !== 1'b0) error = 1'b1;
+    rdata = hrdata;
+  endtask
+
+  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] rdata;
+    bit error;
+    transfer(1'b1, address, data, rdata, error);
+    if (error) complain($sformatf("write 0x%08h to 0x%03h answered ERROR", data, address));
+  endtask
+
+  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
+    bit error;
+    transfer(1'b0, address, 32'd0, data, error);
+    if (error) complain($sformatf("read of 0x%03h answered ERROR", address));
+    if ($isunknown(data)) complain($sformatf("read of 0x%03h returned 0x%08h", address, data));
+  endtask
+
+  task automatic expect_count(input int expected, input string when);
+    logic [31:0] count;
+    read_register(DROP_COUNT, count);
+    $display("note %0.1f ns: DROP_COUNT %0d %s", $realtime, count, when);
+    if (count !== 32'(expected)) complain($sformatf("DROP_COUNT read %0d %s, expected %0d", count, when, expected));
+  endtask
+
+  // COUNT LOAD
+  // The count flip-flops take the value at one hclk edge, with the bus idle and no drop pending. In the netlist the
+  // D pins of the scan flip-flops are forced, since a cell's state cannot be written, and scan_en holds them on D.
+  logic [15:0] load_value;
+
+  task automatic load_count(input logic [15:0] value);
+    load_value = value;
+    @(negedge hclk);
+`ifdef NETLIST
+    force dut.\u_ahb_regs.drop_count[0]$_DFFE_PN0P_ .D = load_value[0];
+    force dut.\u_ahb_regs.drop_count[1]$_DFFE_PN0P_ .D = load_value[1];
+    force dut.\u_ahb_regs.drop_count[2]$_DFFE_PN0P_ .D = load_value[2];
+    force dut.\u_ahb_regs.drop_count[3]$_DFFE_PN0P_ .D = load_value[3];
+    force dut.\u_ahb_regs.drop_count[4]$_DFFE_PN0P_ .D = load_value[4];
+    force dut.\u_ahb_regs.drop_count[5]$_DFFE_PN0P_ .D = load_value[5];
+    force dut.\u_ahb_regs.drop_count[6]$_DFFE_PN0P_ .D = load_value[6];
+    force dut.\u_ahb_regs.drop_count[7]$_DFFE_PN0P_ .D = load_value[7];
+    force dut.\u_ahb_regs.drop_count[8]$_DFFE_PN0P_ .D = load_value[8];
+    force dut.\u_ahb_regs.drop_count[9]$_DFFE_PN0P_ .D = load_value[9];
+    force dut.\u_ahb_regs.drop_count[10]$_DFFE_PN0P_ .D = load_value[10];
+    force dut.\u_ahb_regs.drop_count[11]$_DFFE_PN0P_ .D = load_value[11];
+    force dut.\u_ahb_regs.drop_count[12]$_DFFE_PN0P_ .D = load_value[12];
+    force dut.\u_ahb_regs.drop_count[13]$_DFFE_PN0P_ .D = load_value[13];
+    force dut.\u_ahb_regs.drop_count[14]$_DFFE_PN0P_ .D = load_value[14];
+    force dut.\u_ahb_regs.drop_count[15]$_DFFE_PN0P_ .D = load_value[15];
+    @(negedge hclk);
+    release dut.\u_ahb_regs.drop_count[0]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[1]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[2]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[3]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[4]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[5]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[6]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[7]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[8]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[9]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[10]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[11]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[12]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[13]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[14]$_DFFE_PN0P_ .D;
+    release dut.\u_ahb_regs.drop_count[15]$_DFFE_PN0P_ .D;
+`else
+    force dut.u_ahb_regs.drop_count = load_value;
+    @(negedge hclk);
+    release dut.u_ahb_regs.drop_count;
+`endif
+  endtask
+
+  // PIXEL SOURCE
+  task automatic send_frame();
+    repeat (VBLANK) begin
+      @(posedge clk_pix);
+      #(SKEW);
+      pix_valid = 1'b0;
+    end
+    for (int line = 0; line < HEIGHT; line++) begin
+      for (int column = 0; column < WIDTH; column++) begin
+        @(posedge clk_pix);
+        #(SKEW);
+        pix_valid = 1'b1;
+        pix_sof = line == 0 && column == 0;
+        pix_sol = column == 0;
+        pix_ref = 8'($random);
+        pix_tgt = 8'($random);
+      end
+    end
+    @(posedge clk_pix);
+    #(SKEW);
+    pix_valid = 1'b0;
+    pix_sof = 1'b0;
+    pix_sol = 1'b0;
+  endtask
+
+  // DISPARITY RECEIVER
+  int rows_sent = 0;
+
+  always @(posedge clk_core)
+    if (rst_core_n && disp_valid === 1'b1 && disp_ready && disp_eol === 1'b1) rows_sent <= rows_sent + 1;
+
+  // DROP WATCH
+  // Each drop sets ROW_DROPPED, which is read and cleared again until the frame's rows have all been sent. Drops
+  // come a line apart, about 26 hclk cycles, so none falls between a read that sees the bit and the clear.
+  task automatic watch_drops(input int rows, output int drops);
+    logic [31:0] status;
+    drops = 0;
+    while (rows_sent < rows) begin
+      read_register(STATUS, status);
+      if (status[0] === 1'b1) begin
+        drops++;
+        write_register(STATUS, 32'd1);
+      end
+    end
+    #1000;
+    read_register(STATUS, status);
+    if (status[0] === 1'b1) begin
+      drops++;
+      write_register(STATUS, 32'd1);
+    end
+  endtask
+
+  task automatic run_frame(input int frame, output int drops);
+    fork
+      send_frame();
+      watch_drops((frame + 1) * HEIGHT, drops);
+    join
+    $display("note %0.1f ns: frame %0d sent, %0d drops seen by ROW_DROPPED", $realtime, frame, drops);
+  endtask
+
+  // MAIN
+  initial begin
+    int drops;
+    logic [31:0] value;
+
+    rst_core_n = 1'b0;
+    rst_pix_n = 1'b0;
+    hresetn = 1'b0;
+    pix_valid = 1'b0;
+    pix_sof = 1'b0;
+    pix_sol = 1'b0;
+    pix_ref = 8'd0;
+    pix_tgt = 8'd0;
+    disp_ready = 1'b1;
+    hsel = 1'b0;
+    haddr = 12'd0;
+    htrans = IDLE;
+    hwrite = 1'b0;
+    hsize = 3'd2;
+    hburst = 3'd0;
+    hprot = 4'd0;
+    hwdata = 32'd0;
+    scan_en = 1'b0;
+    scan_mode = 1'b0;
+    scan_in = 16'd0;
+    #200;
+    rst_core_n = 1'b1;
+    rst_pix_n = 1'b1;
+    hresetn = 1'b1;
+    repeat (8) @(posedge clk_pix);
+
+    // configuration
+    read_register(ID, value);
+    if (value !== ID_VALUE) complain($sformatf("ID read 0x%08h", value));
+    write_register(WIDTH_REGISTER, WIDTH);
+    write_register(HEIGHT_REGISTER, HEIGHT);
+    write_register(DISP_MAX_REGISTER, DISP_MAX);
+    write_register(UNIQUENESS, 32'd0);
+    write_register(CTRL, 32'd1);
+    expect_count(0, "after reset");
+
+    // real drops counted from 0
+    run_frame(0, drops);
+    if (drops < LEAST_DROPS) complain($sformatf("only %0d rows were dropped in a frame", drops));
+    expect_count(drops, "after the first frame");
+    expect_count(0, "on the second read");
+
+    // load, shown by a read, then load again
+    load_count(16'(HOLD - SHORT));
+    expect_count(HOLD - SHORT, "after the load");
+    expect_count(0, "after the read of the loaded count");
+    load_count(16'(HOLD - SHORT));
+
+    // real drops past the hold, each of them setting ROW_DROPPED
+    run_frame(1, drops);
+    if (drops <= SHORT) complain($sformatf("only %0d rows were dropped, not enough to pass the hold", drops));
+    else $display("note: %0d drops set ROW_DROPPED after the count reached %0d", drops - SHORT, HOLD);
+    expect_count(HOLD, "after drops past the hold");
+    expect_count(0, "on the read after the hold");
+
+    // counting afresh
+    run_frame(2, drops);
+    expect_count(drops, "after the frame that follows the hold");
+    finish_now();
+  end
+
+endmodule
diff -ruN a/tb/dse_tb.sv b/tb/dse_tb.sv
--- a/tb/dse_tb.sv
+++ b/tb/dse_tb.sv
@@ -5,7 +5,7 @@
   localparam real PIXEL_PERIOD = 26.936;
   localparam real BUS_PERIOD = 16.666;
   localparam real WATCHDOG_NS = 4.0e6;
-  localparam real LONG_WATCHDOG_NS = 1.0e8;  // the DROP_COUNT wrap, outside the signoff bench
+  localparam real LONG_WATCHDOG_NS = 1.0e8;  // the DROP_COUNT hold by real drops, outside the signoff bench
 
   // Processes started from initial blocks drive 1 ns after an edge and sample outputs 1 ns later. The
   // simulator runs nonblocking assignments in initial blocks as blocking ones, so driving on the edge would race.
@@ -194,6 +194,20 @@
   localparam logic [1:0] BUSY = 2'b01;
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam logic [1:0] SEQ = 2'b11;
+  localparam int COUNT_HOLD = 65535;
+
+  // DROP COUNT BOOKKEEPING
+  int drops_read;        // sum of every DROP_COUNT read that the slave accepted
+  int drops_checked;     // drops_read when the rows seen dropped were last compared with it
+  int drops_since_core;  // drops read since rst_core_n last cleared the drop toggle
+  bit count_held;
+
+  function automatic void count_read(input logic [31:0] data);
+    if (data[31:16] != 16'd0) complain($sformatf("DROP_COUNT reads 0x%08h", data));
+    drops_read += int'(data[15:0]);
+    drops_since_core += int'(data[15:0]);
+    if (int'(data[15:0]) == COUNT_HOLD) count_held = 1'b1;
+  endfunction
 
   // AHB-LITE BUS FUNCTIONAL MODEL
   typedef struct {
@@ -344,6 +358,7 @@
           if (bus_wait_free && data_cycles != expected_cycles(bus_ops[data_op]))
             complain($sformatf("%s: answered after %0d cycles, not %0d", describe(bus_ops[data_op]), data_cycles,
                                expected_cycles(bus_ops[data_op])));
+          if (!seen_resp && !bus_ops[data_op].write && bus_ops[data_op].address == DROP_COUNT) count_read(seen_data);
           bus_ops[data_op].rdata = seen_data;
           bus_ops[data_op].sampled_ns = seen_ns;
           data_op = -1;
@@ -751,10 +766,8 @@
   end
 
   // RUN CONTROL
-  int drop_base;
   bit drop_flag;
   int drop_total;
-  bit drop_wrapped;
 
   task automatic wait_core(input int cycles);
     repeat (cycles) @(posedge clk_core);
@@ -788,43 +801,45 @@
     while (pixels_busy != 0) @(posedge clk_pix);
   endtask
 
-  // Reads DROP_COUNT and ROW_DROPPED against the rows seen dropped since the last call.
+  // Compares the drops read since the last call with the rows seen dropped since then, and checks ROW_DROPPED. Each
+  // accepted read clears DROP_COUNT, so a second read here must return 0.
   task automatic check_drops(input bit none_allowed);
-    logic [31:0] count;
     logic [31:0] status;
     int change;
 
     #1000;
-    bus_read(DROP_COUNT, count);
-    bus_read(STATUS, status);
-    change = (int'(count[15:0]) - drop_base) & 16'hFFFF;
+    bus_ops.delete();
+    queue_read(DROP_COUNT, 32'd0, 32'd0);
+    queue_read(STATUS, 32'd0, 32'd0);
+    queue_read(DROP_COUNT, 32'd0);
+    bus_execute();
+    status = bus_ops[1].rdata;
+    change = drops_read - drops_checked;
+    drops_checked = drops_read;
     drop_total += change;
-    if (int'(count[15:0]) < drop_base) drop_wrapped = 1'b1;
-    if (count[31:16] != 16'd0) complain($sformatf("DROP_COUNT reads 0x%08h", count));
     if (change < drops_definite || change > drops_definite + drops_possible)
-      complain($sformatf("DROP_COUNT rose by %0d for %0d dropped rows and %0d rows that may have been", change,
+      complain($sformatf("DROP_COUNT reads added up to %0d for %0d dropped rows and %0d rows that may have been", change,
                          drops_definite, drops_possible));
     if (none_allowed && (change != 0 || drops_definite != 0))
-      complain($sformatf("%0d rows dropped and DROP_COUNT rose by %0d where no row may be dropped", drops_definite, change));
+      complain($sformatf("%0d rows dropped and DROP_COUNT reads added up to %0d where no row may be dropped",
+                         drops_definite, change));
     drop_flag = drop_flag || change != 0;
     if (status[0] != drop_flag) complain($sformatf("ROW_DROPPED is %0d after %0d counted drops", status[0], change));
-    $display("note: DROP_COUNT %0d, rows dropped %0d, unsure %0d", count[15:0], drops_definite, drops_possible);
-    drop_base = int'(count[15:0]);
+    $display("note: DROP_COUNT reads %0d, rows dropped %0d, unsure %0d", change, drops_definite, drops_possible);
     drops_definite = 0;
     drops_possible = 0;
   endtask
 
-  // Clears ROW_DROPPED by writing 1, after a write of 0 that must leave it set.
+  // Clears ROW_DROPPED by writing 1, after a write of 0 that must leave it set. It follows check_drops, so DROP_COUNT
+  // is 0 and must stay so.
   task automatic clear_row_dropped();
-    logic [31:0] count;
-    bus_read(DROP_COUNT, count);
     bus_ops.delete();
     queue_read(STATUS, 32'd1, 32'd1);
     queue_write(STATUS, 32'hFFFF_FFFE);
     queue_read(STATUS, 32'd1, 32'd1);
     queue_write(STATUS, 32'd1);
     queue_read(STATUS, 32'd0, 32'd1);
-    queue_read(DROP_COUNT, count);
+    queue_read(DROP_COUNT, 32'd0);
     bus_execute();
     drop_flag = 1'b0;
   endtask
@@ -929,7 +944,6 @@
     queue_read(STATUS, 32'd0, 32'd1);
     queue_read(DROP_COUNT, 32'd0);
     bus_reset(3);
-    drop_base = 0;
     drop_flag = 1'b0;
     wait_pixels_done();
     run_frame(1, 1'b0);
@@ -952,14 +966,14 @@
 
     // the registers, read from the first hclk cycle after the release
     bus_ops.delete();
-    queue_read(DROP_COUNT, count);
+    queue_read(DROP_COUNT, 32'd0);
     queue_read(WIDTH, field(1, F_WIDTH));
     bus_execute();
     wait_pixels_done();
     wait_core(2000);
     if (rx_words != words) complain("a frame whose pix_sof came on the second edge after rst_core_n gave output");
     bus_ops.delete();
-    queue_read(DROP_COUNT, count);
+    queue_read(DROP_COUNT, 32'd0);
     queue_read(WIDTH, field(1, F_WIDTH));
     queue_read(DISP_MAX, field(1, F_DISP_MAX));
     queue_read(CTRL, 32'd1);
@@ -1160,6 +1174,7 @@
     wait_core(4000);
     ready_force_low = 1'b0;
     wait_output(drain_ns(0));
+    leave_count();
     check_drops(1'b0);
     if (!drop_flag) complain("no row was dropped with disp_ready low");
     else clear_row_dropped();
@@ -1173,10 +1188,216 @@
     ready_mode = READY_RANDOM;
     ready_percent = 50;
     clear_during_drops(1);
+    clear_sweep(1);
+    clear_stream(2);
+    drop_resets(1);
     reset_during_drops(2);
     ready_mode = READY_ALWAYS;
   endtask
 
+  // Transfers that must leave DROP_COUNT as it is, made while it holds the rows just dropped, which check_drops then
+  // reads in full.
+  task automatic leave_count();
+    bus_ops.delete();
+    for (int size = 0; size < 8; size++)
+      if (size != 2) queue_read(DROP_COUNT, 0, 0, 1'b1, 3'(size));
+    queue_idle(IDLE, 1'b1, DROP_COUNT, 1'b0);
+    queue_idle(BUSY, 1'b1, DROP_COUNT, 1'b0);
+    queue_idle(NONSEQ, 1'b0, DROP_COUNT, 1'b0);
+    queue_idle(SEQ, 1'b0, DROP_COUNT, 1'b0);
+    queue_read(DROP_COUNT, 32'd0, 32'd0);
+    bus_ops[bus_ops.size() - 1].stalled = 1'b1;
+    queue_read(DROP_COUNT, 32'd0, 32'd0);
+    bus_ops[bus_ops.size() - 1].trans = SEQ;
+    bus_ops[bus_ops.size() - 1].stalled = 1'b1;
+    queue_write(DROP_COUNT, 32'd0, 1'b1);
+    queue_write(DROP_COUNT, 32'hFFFF_FFFF, 1'b1);
+    queue_write(ID, 32'd0, 1'b1);
+    queue_write(STATUS, 32'hFFFF_FFFE);
+    queue_read(ID, ID_VALUE);
+    queue_read(STATUS, 32'd1, 32'd1);
+    queue_read(WIDTH, field(0, F_WIDTH));
+    queue_read(12'h020, 0, 0, 1'b1);
+    queue_read(DROP_COUNT, 0, 0, 1'b1, 3'd1);
+    bus_execute();
+  endtask
+
+  // Writes 1 to ROW_DROPPED, reads DROP_COUNT and reads STATUS, in turn in every hclk cycle, while nearly every row of
+  // the frame is dropped. A drop in the cycle of the write or of the count read sets ROW_DROPPED for the STATUS read
+  // that follows, and one in the cycle of the STATUS read is cleared by the next write. The count read returns a drop
+  // of the write's cycle at once and the other two a turn later. So each drop is placed against the clearing read: in
+  // the cycle before its data phase, in the data phase, or in the cycle after. Drops must meet all three, and the
+  // reads must add up to every drop.
+  task automatic clear_sweep(input int frame);
+    int serial;
+    int turns;
+    int change;
+    int placed [3];
+    int lost;
+    logic [15:0] count;
+    logic [15:0] later;
+    bit seen;
+    bit earlier;
+
+    serial = next_serial++;
+    program_frame(frame);
+    expect_frame(frame, serial);
+    turns = int'((frame_ns(frame) + 2.0 * line_ns(frame)) / (3.0 * BUS_PERIOD));
+    bus_ops.delete();
+    for (int turn = 0; turn < turns; turn++) begin
+      queue_write(STATUS, 32'd1);
+      queue_read(DROP_COUNT, 32'd0, 32'd0);
+      queue_read(STATUS, 32'd0, 32'd0);
+    end
+    fork
+      send_frame(frame, serial, field(frame, F_VBLANK));
+    join_none
+    #1;
+    bus_execute();
+    wait_output(drain_ns(frame));
+
+    placed = '{0, 0, 0};
+    lost = 0;
+    for (int turn = 0; turn < turns; turn++) begin
+      count = bus_ops[3 * turn + 1].rdata[15:0];
+      seen = bus_ops[3 * turn + 2].rdata[0];
+      earlier = turn > 0 && bus_ops[3 * turn - 1].rdata[0];
+      later = turn + 1 < turns ? bus_ops[3 * turn + 4].rdata[15:0] : 16'd1;
+      if (count != 16'd0) begin
+        if (seen) placed[0]++;
+        else if (earlier) placed[1]++;
+        else placed[2]++;
+      end
+      if (seen && count == 16'd0 && later == 16'd0) lost++;
+    end
+
+    #1000;
+    bus_ops.delete();
+    queue_write(STATUS, 32'd1);
+    queue_read(STATUS, 32'd0, 32'd1);
+    queue_read(DROP_COUNT, 32'd0, 32'd0);
+    bus_execute();
+    change = drops_read - drops_checked;
+    drops_checked = drops_read;
+    $display("note: drops against a clearing read: %0d in the cycle before its data phase, %0d in it, %0d in the cycle after; %0d read in all",
+             placed[0], placed[1], placed[2], change);
+    if (change < drops_definite || change > drops_definite + drops_possible)
+      complain($sformatf("DROP_COUNT reads added up to %0d for %0d dropped rows and %0d rows that may have been", change,
+                         drops_definite, drops_possible));
+    if (lost != 0) complain($sformatf("%0d drops set ROW_DROPPED but no DROP_COUNT read returned them", lost));
+    if (placed[0] == 0) complain("no drop met the cycle before a clearing read's data phase");
+    if (placed[1] == 0) complain("no drop met a clearing read's data phase");
+    if (placed[2] == 0) complain("no drop met the cycle after a clearing read's data phase");
+    drop_flag = 1'b0;
+    drops_definite = 0;
+    drops_possible = 0;
+  endtask
+
+  // Reads DROP_COUNT in every hclk cycle while nearly every row is dropped, so that every drop meets the data phase of
+  // a clearing read. No read may return more than 1.
+  task automatic clear_stream(input int frame);
+    int serial;
+    int reads;
+
+    serial = next_serial++;
+    program_frame(frame);
+    expect_frame(frame, serial);
+    reads = int'((frame_ns(frame) + 2.0 * line_ns(frame)) / BUS_PERIOD);
+    bus_ops.delete();
+    for (int index = 0; index < reads; index++) queue_read(DROP_COUNT, 32'd0, 32'hFFFF_FFFE);
+    fork
+      send_frame(frame, serial, field(frame, F_VBLANK));
+    join_none
+    #1;
+    bus_execute();
+    wait_output(drain_ns(frame));
+    check_drops(1'b0);
+  endtask
+
+  // Reads DROP_COUNT until the drops read since rst_core_n have the given parity, and returns right after the read
+  // that saw the last of them.
+  task automatic poll_drops(input int parity, input real timeout_ns);
+    logic [31:0] count;
+    real limit;
+    limit = $realtime + timeout_ns;
+    do begin
+      bus_read(DROP_COUNT, count);
+      if ($realtime > limit) finish_now($sformatf("timeout waiting for an %s number of drops", parity ? "odd" : "even"));
+    end while (count[15:0] == 16'd0 || drops_since_core % 2 != parity);
+  endtask
+
+  // Pulses hresetn right after a drop and reads DROP_COUNT in every cycle from the first after the release. Rows of
+  // these frames are dropped a line apart, about 26 hclk cycles, so these reads can only see a drop that did not
+  // happen, such as the drop toggle's state after an odd number of drops.
+  task automatic host_reset_after(input int parity, input real timeout_ns);
+    poll_drops(parity, timeout_ns);
+    $display("note %0.1f ns: hresetn after %0d drops", $realtime, drops_since_core);
+    bus_ops.delete();
+    for (int index = 0; index < 8; index++) queue_read(DROP_COUNT, 32'd0);
+    bus_reset(2);
+    drop_flag = 1'b0;
+  endtask
+
+  // Leaves one drop unread, found by ROW_DROPPED, and asserts rst_core_n right after it while the frame is still
+  // being sent. DROP_COUNT must keep that drop and count none for the toggle cleared by the reset.
+  task automatic core_reset_after(input int parity, input real timeout_ns);
+    logic [31:0] status;
+    real limit;
+
+    poll_drops(1 - parity, timeout_ns);
+    bus_ops.delete();
+    queue_write(STATUS, 32'd1);
+    bus_execute();
+    limit = $realtime + timeout_ns;
+    do begin
+      bus_read(STATUS, status);
+      if ($realtime > limit) finish_now("timeout waiting for a drop to set ROW_DROPPED");
+    end while (!status[0]);
+    @(posedge clk_core);
+    #(core_period * 0.4);
+    rst_core_n = 1'b0;
+    $display("note %0.1f ns: rst_core_n after %0d drops, one of them unread", $realtime, drops_since_core + 1);
+    wait_core(20);
+    @(negedge clk_pix);
+    #(PIXEL_PERIOD * 0.2);
+    rst_core_n = 1'b1;
+    bus_ops.delete();
+    queue_read(DROP_COUNT, 32'd1);
+    for (int index = 0; index < 8; index++) queue_read(DROP_COUNT, 32'd0);
+    bus_execute();
+
+    // The unread drop belongs to the toggle's count before the reset. Its row may have been cleared from the output
+    // buffer before it reached the port.
+    drops_since_core = 0;
+    drops_possible++;
+  endtask
+
+  // hresetn alone after an odd and an even number of drops, then rst_core_n alone after an odd number, in one frame,
+  // and rst_core_n alone after an even number in the next.
+  task automatic drop_resets(input int frame);
+    int serial;
+    real timeout;
+
+    timeout = frame_ns(frame);
+    for (int trial = 0; trial < 2; trial++) begin
+      serial = next_serial++;
+      program_frame(frame);
+      expect_frame(frame, serial);
+      fork
+        send_frame(frame, serial, field(frame, F_VBLANK));
+      join_none
+      #1;
+      if (trial == 0) begin
+        host_reset_after(1, timeout);
+        host_reset_after(0, timeout);
+      end
+      core_reset_after(trial == 0 ? 1 : 0, timeout);
+      wait_pixels_done();
+      wait_core(2000);
+    end
+    check_drops(1'b0);
+  endtask
+
   // Reads STATUS in every hclk cycle while frame 0 is taken and sent. FRAME_ACTIVE must rise once the frame's
   // pix_sof has crossed the pixel FIFO and its configuration is captured, for which the bench allows one pixel
   // clock and 20 core cycles. It must stay high while the rows are sent and fall within four hclk cycles after
@@ -1236,7 +1457,6 @@
   // dropped. A drop that reaches the register in the cycle of a write keeps the bit set, so the read after that
   // write returns 1. Any other read returns 0, so no more reads return 1 than rows were counted.
   task automatic clear_during_drops(input int frame);
-    logic [31:0] count;
     logic [31:0] status;
     int serial;
     int pairs;
@@ -1268,8 +1488,7 @@
     queue_read(STATUS, 32'd0, 32'd1);
     queue_read(DROP_COUNT, 32'd0, 32'd0);
     bus_execute();
-    count = bus_ops[2].rdata;
-    change = (int'(count[15:0]) - drop_base) & 16'hFFFF;
+    change = drops_read - drops_checked;
     $display("note: %0d rows counted while ROW_DROPPED was cleared, %0d kept set by a drop in the cycle of the clear",
              change, kept);
     if (change < drops_definite || change > drops_definite + drops_possible)
@@ -1277,7 +1496,7 @@
                          drops_definite, drops_possible));
     if (kept == 0) complain("no drop met a write of 1 to ROW_DROPPED, or such a drop was lost");
     if (kept > change) complain($sformatf("ROW_DROPPED read 1 after %0d clears but only %0d rows were counted", kept, change));
-    drop_base = int'(count[15:0]);
+    drops_checked = drops_read;
     drop_flag = 1'b0;
     drops_definite = 0;
     drops_possible = 0;
@@ -1346,7 +1565,7 @@
         complain($sformatf("DROP_COUNT %0d after hresetn for %0d rows dropped after the release and %0d near it", count,
                            definite, possible));
       if (status[0] != (count != 0)) complain($sformatf("ROW_DROPPED is %0d with DROP_COUNT %0d after hresetn", status[0], count));
-      drop_base = int'(count[15:0]);
+      drops_checked = drops_read;
       drop_flag = count != 0;
       drops_definite = 0;
       drops_possible = 0;
@@ -1554,7 +1773,6 @@
       @(posedge hclk);
       #(SKEW);
       hresetn = 1'b1;
-      drop_base = 0;
       drop_flag = 1'b0;
       wait_pixels_done();
       wait_core(int'(4.0 * line_ns(frame) / core_period));
@@ -1706,19 +1924,54 @@
     check_drops(1'b1);
   endtask
 
-  // Frames in which nearly every row is dropped, until DROP_COUNT has wrapped. Each frame's count is checked
-  // against the rows seen dropped. This run takes minutes and stays out of the signoff bench.
+  // Frames in which nearly every row is dropped. The first are checked frame by frame, then DROP_COUNT is left unread
+  // until more rows have been dropped than it holds. This run takes minutes and stays out of the signoff bench.
   task automatic test_drop_wrap();
     int frames;
-    frames = 0;
-    while (drop_total < 65536 + 1024) begin
+    int unread;
+
+    for (int frame = 0; frame < 3; frame++) begin
       run_frame(0);
       wait_output(drain_ns(0));
       check_drops(1'b0);
+    end
+
+    // unread until the count must have reached the hold
+    frames = 0;
+    while (drops_definite < COUNT_HOLD) begin
+      run_frame(0);
+      wait_output(drain_ns(0));
       frames++;
     end
-    $display("note: %0d frames, %0d rows counted", frames, drop_total);
-    if (!drop_wrapped) complain("DROP_COUNT did not wrap");
+
+    // ROW_DROPPED is cleared at the hold, and the drops of one more frame must set it again
+    #1000;
+    bus_ops.delete();
+    queue_write(STATUS, 32'd1);
+    queue_read(STATUS, 32'd0, 32'd1);
+    bus_execute();
+    run_frame(0);
+    wait_output(drain_ns(0));
+    unread = drops_definite;
+    #1000;
+    bus_ops.delete();
+    queue_read(STATUS, 32'd1, 32'd1);
+    queue_read(DROP_COUNT, COUNT_HOLD);
+    queue_read(DROP_COUNT, 32'd0);
+    bus_execute();
+    $display("note: %0d frames, at least %0d rows dropped unread, DROP_COUNT read %0d", frames + 1, unread,
+             bus_ops[1].rdata);
+    if (!count_held) complain("DROP_COUNT never read 65,535");
+    drops_checked = drops_read;
+    drops_definite = 0;
+    drops_possible = 0;
+    drop_flag = 1'b1;
+
+    // counting starts afresh after the read at the hold
+    run_frame(0);
+    wait_output(drain_ns(0));
+    check_drops(1'b0);
+    $display("note: %0d rows counted by reads that did not meet the hold", drop_total);
   endtask
 
   task automatic test_random();
@@ -1806,10 +2059,12 @@
     drops_definite = 0;
     drops_possible = 0;
     row_cycles_most = 0;
-    drop_base = 0;
     drop_flag = 1'b0;
     drop_total = 0;
-    drop_wrapped = 1'b0;
+    drops_read = 0;
+    drops_checked = 0;
+    drops_since_core = 0;
+    count_held = 1'b0;
     for (int serial = 0; serial < SERIALS; serial++) begin
       for (int line = 0; line < STAMP_LINES; line++) begin
         census_start[serial][line] = NEVER;
