diff -ruN a/rtl/gdr_apb.sv b/rtl/gdr_apb.sv
--- a/rtl/gdr_apb.sv
+++ b/rtl/gdr_apb.sv
@@ -25,6 +25,7 @@
   input  logic         error_head,
   input  logic         error_overrun,
   input  logic         chunk_done,
+  input  logic         header_taken,
   input  logic         swap_out_done,
   input  logic         swap_in_done,
   input  logic [15:0]  tag0,
@@ -40,10 +41,10 @@
   logic        acknowledge_seen;
   logic [3:0]  request_register;
   logic        request_write;
-  logic [1:0]  request_data;
+  logic [15:0] request_data;
   logic [3:0]  access_register;
   logic        access_write;
-  logic [1:0]  access_data;
+  logic [15:0] access_data;
   logic [31:0] response_data;
   logic [31:0] response_seen;
 
@@ -82,10 +83,12 @@
     .q   (request_seen)
   );
 
-  gdr_sync #(.WIDTH(7)) u_payload_sync (
+  // Write data bits 15:2 take the top of the payload, so that the bits
+  // below keep their places in the routed synchronizer.
+  gdr_sync #(.WIDTH(21)) u_payload_sync (
     .clk (clk),
-    .d   ({request_register, request_write, request_data}),
-    .q   ({access_register, access_write, access_data})
+    .d   ({request_data[15:2], request_register, request_write, request_data[1:0]}),
+    .q   ({access_data[15:2], access_register, access_write, access_data[1:0]})
   );
 
   gdr_sync #(.WIDTH(1)) u_acknowledge_sync (
@@ -111,7 +114,7 @@
     .apb_penable      (apb_penable),
     .apb_pwrite       (apb_pwrite),
     .apb_paddr        (apb_paddr),
-    .apb_pwdata       (apb_pwdata[1:0]),
+    .apb_pwdata       (apb_pwdata[15:0]),
     .apb_prdata       (apb_prdata),
     .apb_pready       (apb_pready),
     .apb_pslverr      (apb_pslverr),
@@ -142,6 +145,7 @@
     .error_head        (error_head),
     .error_overrun     (error_overrun),
     .chunk_done        (chunk_done),
+    .header_taken      (header_taken),
     .swap_out_done     (swap_out_done),
     .swap_in_done      (swap_in_done),
     .tag0              (tag0),
diff -ruN a/rtl/gdr_apb_bridge.sv b/rtl/gdr_apb_bridge.sv
--- a/rtl/gdr_apb_bridge.sv
+++ b/rtl/gdr_apb_bridge.sv
@@ -9,14 +9,14 @@
   input  logic        apb_penable,
   input  logic        apb_pwrite,
   input  logic [11:0] apb_paddr,
-  input  logic [1:0]  apb_pwdata,
+  input  logic [15:0] apb_pwdata,
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
   output logic        request,
   output logic [3:0]  request_register,
   output logic        request_write,
-  output logic [1:0]  request_data,
+  output logic [15:0] request_data,
   input  logic        acknowledge_seen,
   input  logic [31:0] response_data
 );
@@ -27,7 +27,7 @@
     BRIDGE_WAIT
   } bridge_state_t;
 
-  localparam logic [9:0] LAST_REGISTER = 10'd8;
+  localparam logic [9:0] LAST_REGISTER = 10'd11;
 
   bridge_state_t state;
   logic          mapped;
diff -ruN a/rtl/gdr_apb_registers.sv b/rtl/gdr_apb_registers.sv
--- a/rtl/gdr_apb_registers.sv
+++ b/rtl/gdr_apb_registers.sv
@@ -8,7 +8,7 @@
   input  logic        request_seen,
   input  logic [3:0]  access_register,
   input  logic        access_write,
-  input  logic [1:0]  access_data,
+  input  logic [15:0] access_data,
   output logic        acknowledge,
   output logic [31:0] response_data,
   output logic        control_enable,
@@ -20,6 +20,7 @@
   input  logic        error_head,
   input  logic        error_overrun,
   input  logic        chunk_done,
+  input  logic        header_taken,
   input  logic        swap_out_done,
   input  logic        swap_in_done,
   input  logic [15:0] tag0,
@@ -35,22 +36,25 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4744_5201;
 
-  localparam logic [3:0] REG_ID        = 4'd0;
-  localparam logic [3:0] REG_CONTROL   = 4'd1;
-  localparam logic [3:0] REG_STATUS    = 4'd2;
-  localparam logic [3:0] REG_ERRORS    = 4'd3;
-  localparam logic [3:0] REG_CHUNKS    = 4'd4;
-  localparam logic [3:0] REG_SWAPS_OUT = 4'd5;
-  localparam logic [3:0] REG_SWAPS_IN  = 4'd6;
-  localparam logic [3:0] REG_TAG0      = 4'd7;
-  localparam logic [3:0] REG_TAG1      = 4'd8;
+  localparam logic [3:0] REG_ID          = 4'd0;
+  localparam logic [3:0] REG_CONTROL     = 4'd1;
+  localparam logic [3:0] REG_STATUS      = 4'd2;
+  localparam logic [3:0] REG_ERRORS      = 4'd3;
+  localparam logic [3:0] REG_CHUNKS      = 4'd4;
+  localparam logic [3:0] REG_SWAPS_OUT   = 4'd5;
+  localparam logic [3:0] REG_SWAPS_IN    = 4'd6;
+  localparam logic [3:0] REG_TAG0        = 4'd7;
+  localparam logic [3:0] REG_TAG1        = 4'd8;
+  localparam logic [3:0] REG_CYCLES_LAST = 4'd9;
+  localparam logic [3:0] REG_CYCLES_MAX  = 4'd10;
+  localparam logic [3:0] REG_CYCLE_LIMIT = 4'd11;
 
   core_state_t state;
   logic        link_clear;
   logic        execute;
   logic        enable;
-  logic [1:0]  errors;
-  logic [1:0]  errors_cleared;
+  logic [2:0]  errors;
+  logic [2:0]  errors_cleared;
   logic        chunk_event;
   logic        swap_out_event;
   logic        swap_in_event;
@@ -58,6 +62,12 @@
   logic [31:0] swaps_out;
   logic [31:0] swaps_in;
   logic [31:0] read_value;
+  logic        limit_write;
+  logic        max_clear;
+  logic [15:0] cycles_last;
+  logic [15:0] cycles_max;
+  logic [15:0] cycle_limit;
+  logic        slow_crossing;
 
   // --------------------------------------------------------------------------
   // Handshake
@@ -101,14 +111,14 @@
   // Register file
   // --------------------------------------------------------------------------
   // A set pulse wins over a clear in the same cycle, so no event is lost.
-  assign errors_cleared = (execute && access_write && access_register == REG_ERRORS) ? access_data : 2'b00;
+  assign errors_cleared = (execute && access_write && access_register == REG_ERRORS) ? access_data[2:0] : 3'b000;
 
   // Counter pulses are registered first, so a whole cycle is left for the
   // 32-bit increment.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       enable         <= 1'b1;
-      errors         <= 2'b00;
+      errors         <= 3'b000;
       chunk_event    <= 1'b0;
       swap_out_event <= 1'b0;
       swap_in_event  <= 1'b0;
@@ -119,7 +129,7 @@
       if (execute && access_write && access_register == REG_CONTROL) begin
         enable <= access_data[0];
       end
-      errors         <= (errors & ~errors_cleared) | {error_overrun, error_head};
+      errors         <= (errors & ~errors_cleared) | {slow_crossing, error_overrun, error_head};
       chunk_event    <= chunk_done;
       swap_out_event <= swap_out_done;
       swap_in_event  <= swap_in_done;
@@ -135,19 +145,42 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Chunk cycle monitor
+  // --------------------------------------------------------------------------
+  assign limit_write = execute && access_write && access_register == REG_CYCLE_LIMIT;
+  assign max_clear   = execute && access_write && access_register == REG_CYCLES_MAX;
+
+  gdr_chunk_monitor u_monitor (
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .header_taken  (header_taken),
+    .chunk_done    (chunk_done),
+    .limit_write   (limit_write),
+    .max_clear     (max_clear),
+    .write_data    (access_data),
+    .cycles_last   (cycles_last),
+    .cycles_max    (cycles_max),
+    .cycle_limit   (cycle_limit),
+    .slow_crossing (slow_crossing)
+  );
+
   // Read
   always_comb begin
     case (access_register)
-      REG_ID:        read_value = ID_VALUE;
-      REG_CONTROL:   read_value = {31'd0, enable};
-      REG_STATUS:    read_value = {25'd0, status_dirty, status_valid, status_active_set, status_link, status_busy};
-      REG_ERRORS:    read_value = {30'd0, errors};
-      REG_CHUNKS:    read_value = chunks;
-      REG_SWAPS_OUT: read_value = swaps_out;
-      REG_SWAPS_IN:  read_value = swaps_in;
-      REG_TAG0:      read_value = {16'd0, tag0};
-      REG_TAG1:      read_value = {16'd0, tag1};
-      default:       read_value = 32'd0;
+      REG_ID:          read_value = ID_VALUE;
+      REG_CONTROL:     read_value = {31'd0, enable};
+      REG_STATUS:      read_value = {25'd0, status_dirty, status_valid, status_active_set, status_link, status_busy};
+      REG_ERRORS:      read_value = {29'd0, errors};
+      REG_CHUNKS:      read_value = chunks;
+      REG_SWAPS_OUT:   read_value = swaps_out;
+      REG_SWAPS_IN:    read_value = swaps_in;
+      REG_TAG0:        read_value = {16'd0, tag0};
+      REG_TAG1:        read_value = {16'd0, tag1};
+      REG_CYCLES_LAST: read_value = {16'd0, cycles_last};
+      REG_CYCLES_MAX:  read_value = {16'd0, cycles_max};
+      REG_CYCLE_LIMIT: read_value = {16'd0, cycle_limit};
+      default:         read_value = 32'd0;
     endcase
   end
 
diff -ruN a/rtl/gdr_chunk_monitor.sv b/rtl/gdr_chunk_monitor.sv
--- a/rtl/gdr_chunk_monitor.sv
+++ b/rtl/gdr_chunk_monitor.sv
@@ -0,0 +1,103 @@
+// ============================================================================
+// gdr_chunk_monitor.sv : chunk cycle count against a limit
+// ============================================================================
+module gdr_chunk_monitor
+  import gdr_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        header_taken,
+  input  logic        chunk_done,
+  input  logic        limit_write,
+  input  logic        max_clear,
+  input  logic [15:0] write_data,
+  output logic [15:0] cycles_last,
+  output logic [15:0] cycles_max,
+  output logic [15:0] cycle_limit,
+  output logic        slow_crossing
+);
+
+  localparam logic [15:0] LIMIT_RESET = 16'(128000 / DOT_WIDTH);
+  localparam logic [15:0] COUNT_FULL  = 16'hFFFF;
+
+  logic        header_event;
+  logic        running;
+  logic [1:0]  waiting;
+  logic [2:0]  headers;
+  logic [15:0] count;
+  logic        above;
+  logic        over;
+
+  // --------------------------------------------------------------------------
+  // Event alignment
+  // --------------------------------------------------------------------------
+  // chunk_done rises two cycles after the edge at which the last output word
+  // moved, and header_taken one cycle after the header edge. One more stage
+  // on the header puts both events two cycles behind their port edges, so
+  // the count equals the distance between the port edges.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      header_event <= 1'b0;
+    end else begin
+      header_event <= header_taken;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Running count
+  // --------------------------------------------------------------------------
+  // Only the oldest open chunk counts. Headers behind it wait in a count, and
+  // a completion hands the counter to the next one at once, since its start
+  // is then the later of the two edges.
+  assign headers       = {1'b0, waiting} + {2'b00, header_event};
+  assign over          = running & ((count > cycle_limit) | (count == COUNT_FULL));
+  assign slow_crossing = over & ~above;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      running <= 1'b0;
+      waiting <= 2'd0;
+      count   <= 16'd0;
+      above   <= 1'b0;
+    end else if (chunk_done) begin
+      running <= (headers != 3'd0);
+      waiting <= (headers != 3'd0) ? 2'(headers - 3'd1) : 2'd0;
+      count   <= 16'd1;
+      above   <= 1'b0;
+    end else if (running) begin
+      waiting <= 2'(headers);
+      count   <= (count == COUNT_FULL) ? COUNT_FULL : count + 16'd1;
+      above   <= above | over;
+    end else if (header_event) begin
+      running <= 1'b1;
+      count   <= 16'd1;
+      above   <= 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Registers
+  // --------------------------------------------------------------------------
+  // A clear of the maximum that meets a completion is applied first, so the
+  // maximum then holds the completed chunk's count.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cycles_last <= 16'd0;
+      cycles_max  <= 16'd0;
+      cycle_limit <= LIMIT_RESET;
+    end else begin
+      if (chunk_done) begin
+        cycles_last <= count;
+      end
+      if (chunk_done && (max_clear || count > cycles_max)) begin
+        cycles_max <= count;
+      end else if (max_clear) begin
+        cycles_max <= 16'd0;
+      end
+      if (limit_write) begin
+        cycle_limit <= write_data;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/gdr_engine.sv b/rtl/gdr_engine.sv
--- a/rtl/gdr_engine.sv
+++ b/rtl/gdr_engine.sv
@@ -722,6 +722,7 @@
     .error_head        (error_head),
     .error_overrun     (error_overrun),
     .chunk_done        (chunk_done),
+    .header_taken      (header_valid),
     .swap_out_done     (out_commit),
     .swap_in_done      (in_done),
     .tag0              (tag0),
