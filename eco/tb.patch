--- a/tb/gcdec_cnu_tb.sv
+++ b/tb/gcdec_cnu_tb.sv
@@ -19,6 +19,7 @@
   logic         reset;
   logic         clock_enable;
   logic [1:0]   kappa_offset;
+  logic [3:0]   cost_threshold;
   logic         v2c_valid;
   logic [127:0] v2c_list;
   logic [3:0]   v2c_check;
@@ -46,6 +47,7 @@
     .reset            (reset),
     .clock_enable     (clock_enable),
     .kappa_offset     (kappa_offset),
+    .cost_threshold   (cost_threshold),
     .v2c_valid        (v2c_valid),
     .v2c_list         (v2c_list),
     .v2c_check        (v2c_check),
@@ -77,6 +79,7 @@
   int           starts;
   longint       start_cycle  [MAX_STARTS];
   int           start_check  [MAX_STARTS];
+  string        folder;
 
   // ---------------------------------------------------------------- expected events
   // Event e is write e mod 8 of start e div 8, and its decision follows one
@@ -199,8 +202,9 @@
   endtask
 
   // ---------------------------------------------------------------- stimulus
-  // kappa_offset holds the value of the latest started check, as the CTRL
-  // field would; the lines between lists carry random values.
+  // kappa_offset and the threshold hold the values of the latest started
+  // check, as the CTRL fields would; the lines between lists carry random
+  // values.
   task automatic drive_cycle(input longint now);
     int     current;
     int     n;
@@ -216,9 +220,10 @@
     current = next_start - 1;
     if (current < 0)
       return;
-    n            = start_check[current];
-    offset       = now - start_cycle[current];
-    kappa_offset = check_mem[n][1:0];
+    n              = start_check[current];
+    offset         = now - start_cycle[current];
+    kappa_offset   = check_mem[n][1:0];
+    cost_threshold = check_mem[n][7:4];
     if (offset < longint'(LISTS)) begin
       v2c_valid    = 1'b1;
       v2c_list     = list_mem[n * LISTS + int'(offset)];
@@ -234,10 +239,10 @@
     ok           = 1'b0;
     count_mem[0] = '1;
     count_mem[1] = '1;
-    $readmemh("tests/cases/cnu/counts.hex", count_mem);
+    $readmemh({folder, "counts.hex"}, count_mem);
     if ($isunknown(count_mem[0]) || $isunknown(count_mem[1]) || count_mem[0] === '1 || count_mem[1] === '1
         || count_mem[0] == 0 || count_mem[0] > MAX_CHECKS || count_mem[1] == 0 || count_mem[1] > MAX_STARTS) begin
-      fail("tests/cases/cnu/counts.hex missing, empty or too large");
+      fail({folder, "counts.hex missing, empty or too large"});
       return;
     end
     checks = int'(count_mem[0]);
@@ -246,10 +251,10 @@
       write_mem[i] = 'x;
     for (int i = 0; i < starts; i++)
       sequence_mem[i] = 'x;
-    $readmemh("tests/cases/cnu/checks.hex", check_mem, 0, checks - 1);
-    $readmemh("tests/cases/cnu/lists.hex", list_mem, 0, checks * LISTS - 1);
-    $readmemh("tests/cases/cnu/writes.hex", write_mem, 0, checks * LISTS - 1);
-    $readmemh("tests/cases/cnu/sequence.hex", sequence_mem, 0, starts - 1);
+    $readmemh({folder, "checks.hex"}, check_mem, 0, checks - 1);
+    $readmemh({folder, "lists.hex"}, list_mem, 0, checks * LISTS - 1);
+    $readmemh({folder, "writes.hex"}, write_mem, 0, checks * LISTS - 1);
+    $readmemh({folder, "sequence.hex"}, sequence_mem, 0, starts - 1);
     if ($isunknown(write_mem[checks * LISTS - 1]) || $isunknown(list_mem[checks * LISTS - 1])
         || $isunknown(check_mem[checks - 1]) || $isunknown(sequence_mem[starts - 1])) begin
       fail("CNU case files shorter than counts.hex");
@@ -297,12 +302,16 @@
     decisions_seen = 0;
     reset          = 1'b1;
     kappa_offset   = 2'd0;
+    cost_threshold = 4'd0;
     v2c_valid      = 1'b0;
     v2c_list       = '0;
     v2c_check      = '0;
     v2c_position   = '0;
 
     period_ns = 1.111;
+    folder    = "tests/cases";
+    void'($value$plusargs("cases=%s", folder));
+    folder    = {folder, "/cnu/"};
     void'($value$plusargs("period_ns=%f", period_ns));
     low_ps = int'(period_ns * 1000.0) - int'(period_ns * 500.0);
 
--- a/tb/gcdec_tb.sv
+++ b/tb/gcdec_tb.sv
@@ -32,10 +32,8 @@
   localparam logic [11:0] ADDR_LAST_STATUS   = 12'h02C;
 
   localparam logic [31:0] ID_VALUE   = 32'h4743_0001;
-  localparam logic [31:0] CTRL_RESET = 32'h0002_6088;
-  // Bits 31:28 are the reserved threshold field, which this revision is taken
-  // to hold at zero like every other unlisted bit.
-  localparam logic [31:0] CTRL_MASK  = 32'h0003_FFFF;
+  localparam logic [31:0] CTRL_RESET = 32'hF002_6088;
+  localparam logic [31:0] CTRL_MASK  = 32'hF003_FFFF;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -124,6 +122,7 @@
 
   // ---------------------------------------------------------------- run state
   string   test_name;
+  string   cases_folder;
   int      seed;
   real     period_ns;
   int      period_ps = 0;
@@ -216,7 +215,7 @@
     int    k;
     bit    open;
 
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_folder, name, "/"};
     count_mem[0] = '1;
     count_mem[1] = '1;
     count_mem[2] = '1;
@@ -1527,6 +1526,7 @@
   // framing-error codeword, so later ones set it again before the core reset.
   task automatic test_framing();
     int first;
+    int stale;
     if (seed > 1) begin
       in_gap_percent  = 20;
       out_mode        = OUT_RANDOM;
@@ -1538,6 +1538,16 @@
       first++;
     if (first >= cw_total - 1)
       fail("framing case has no framing-error codeword before its last");
+
+    // Slots alternate, and no record is read for a framing-error codeword, so
+    // one that follows a corrected codeword in its slot catches stale flips.
+    stale = 0;
+    for (int k = 2; k < cw_total; k++)
+      if (cw_status(k)[1] && !cw_status(k - 2)[1] && cw_mem[k - 2][31:16] != 16'd0)
+        stale++;
+    if (stale == 0)
+      fail("framing case has no framing-error codeword in the slot of a corrected one");
+
     hold_beat    = (first + 1) * BEATS_PER_CODEWORD;
     drive_enable = 1'b1;
     fork
@@ -1607,10 +1617,14 @@
       write_register(ADDR_CTRL, pattern, 4'(s));
       read_register(ADDR_CTRL, data, accepted);
     end
-    write_register(ADDR_CTRL, 32'hF000_0000, 4'h8);
+    write_register(ADDR_CTRL, 32'h0FFC_0000, 4'hC);
     read_register(ADDR_CTRL, data, accepted);
     if (data[31:18] !== 14'h0)
-      fail($sformatf("CTRL unlisted or reserved bits read %h", data[31:18]));
+      fail($sformatf("CTRL threshold or unlisted bits read %h", data[31:18]));
+    write_register(ADDR_CTRL, 32'hFFFF_FFFF, 4'h8);
+    read_register(ADDR_CTRL, data, accepted);
+    if (data[31:28] !== 4'hF || data[27:18] !== 10'h0)
+      fail($sformatf("CTRL threshold and unlisted bits read %h after a write of byte 3", data[31:18]));
 
     // read-only, write-only and unmapped addresses
     for (logic [11:0] a = ADDR_ID; a <= ADDR_LAST_STATUS; a += 4) begin
@@ -2080,10 +2094,13 @@
     restart_sequence();
 
     // run options
-    test_name = "workload";
-    seed      = 1;
-    period_ns = 1.111;
+    test_name    = "workload";
+    cases_folder = "tests/cases";
+    seed         = 1;
+    period_ns    = 1.111;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_folder));
+    cases_folder = {cases_folder, "/"};
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     rng_state = 32'h9E37_79B9 ^ 32'(seed * 747796405);
