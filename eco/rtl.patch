--- a/rtl/top/mce_admit.v
+++ b/rtl/top/mce_admit.v
@@ -24,6 +24,7 @@
     output reg [2:0] count_copies,
     output reg [2:0] count_drops_token,
     output reg [2:0] count_drops_room,
+    output reg [2:0] count_drops_credit,
     output reg [2:0] count_truncated
 );
 
@@ -294,8 +295,39 @@
     reg [3:0] admitted_q;
     reg [3:0] dropped_token;
     reg [3:0] dropped_room;
+    reg [3:0] room_q;
     reg [3:0] truncated_count;
 
+    // Split the drops of copies that had a token, one stage after the
+    // decision and from its registers alone. A lane was judged against
+    // the room flag of its rank among the cycle's admissions, so its drop
+    // was for credit when that flag was set, and for room otherwise.
+    wire [3:0] dropped_credit;
+
+    generate
+        for (n = 0; n < 4; n = n + 1) begin : g_split
+            wire [1:0] rank_q;
+
+            if (n == 0) begin : g_lead
+                assign rank_q = 2'd0;
+            end else begin : g_follow
+                reg [1:0] ahead;
+                integer r;
+
+                always @* begin
+                    ahead = 2'd0;
+                    for (r = 0; r < n; r = r + 1) begin
+                        ahead = ahead + {1'b0, admitted_q[r]};
+                    end
+                end
+
+                assign rank_q = ahead;
+            end
+
+            assign dropped_credit[n] = dropped_room[n] & room_q[rank_q];
+        end
+    endgenerate
+
     always @* begin
         truncated_count = 4'd0;
         for (i = 0; i < 8; i = i + 1) begin
@@ -308,17 +340,21 @@
             admitted_q <= 4'd0;
             dropped_token <= 4'd0;
             dropped_room <= 4'd0;
+            room_q <= 4'b1111;
             count_copies <= 3'd0;
             count_drops_token <= 3'd0;
             count_drops_room <= 3'd0;
+            count_drops_credit <= 3'd0;
             count_truncated <= 3'd0;
         end else begin
             admitted_q <= admit;
             dropped_token <= requested & ~token;
             dropped_room <= requested & token & ~admit;
+            room_q <= room;
             count_copies <= ones(admitted_q);
             count_drops_token <= ones(dropped_token);
-            count_drops_room <= ones(dropped_room);
+            count_drops_room <= ones(dropped_room & ~dropped_credit);
+            count_drops_credit <= ones(dropped_credit);
             count_truncated <= truncated_count[3] ? 3'd7 : truncated_count[2:0];
         end
     end
--- a/rtl/top/mce_regs.v
+++ b/rtl/top/mce_regs.v
@@ -19,6 +19,7 @@
     input      [2:0]   count_copies,
     input      [2:0]   count_drops_token,
     input      [2:0]   count_drops_room,
+    input      [2:0]   count_drops_credit,
     input      [2:0]   count_truncated,
     input      [2:0]   count_errors,
     output reg         bucket_write,
@@ -51,6 +52,7 @@
     localparam [15:0] ADDR_DROPS_TOKEN = 16'h0005;
     localparam [15:0] ADDR_DROPS_ROOM  = 16'h0006;
     localparam [15:0] ADDR_TRUNCATED   = 16'h0007;
+    localparam [15:0] ADDR_DROPS_CREDIT = 16'h0008;
 
     // 64-word pages, compared on address bits [15:6]
     localparam [9:0] PAGE_BUCKET  = 10'h004;
@@ -115,18 +117,20 @@
     reg  [2:0]   events_copies;
     reg  [2:0]   events_drops_token;
     reg  [2:0]   events_drops_room;
+    reg  [2:0]   events_drops_credit;
     reg  [2:0]   events_truncated;
     reg  [2:0]   events_errors;
     reg  [15:0]  errors_count;
     reg  [31:0]  copies_count;
     reg  [31:0]  drops_token_count;
     reg  [31:0]  drops_room_count;
+    reg  [31:0]  drops_credit_count;
     reg  [31:0]  truncated_count;
 
     // Decode on the port side
     wire port_is_id        = port_addr == ADDR_ID;
     wire port_is_status    = port_addr == ADDR_STATUS;
-    wire port_is_core_word = port_addr >= ADDR_REFILL && port_addr <= ADDR_TRUNCATED;
+    wire port_is_core_word = port_addr >= ADDR_REFILL && port_addr <= ADDR_DROPS_CREDIT;
     wire port_is_table     = port_addr[15:6] == PAGE_BUCKET || port_addr[15:6] == PAGE_LEVEL || port_addr[15:6] == PAGE_SESSION;
     wire port_is_bank      = port_addr[15:10] == PAGE_BANK && port_addr[7:3] == 5'd0 && port_addr[2:0] < 3'd6;
     wire port_is_core      = port_is_core_word || port_is_table || port_is_bank;
@@ -286,7 +290,7 @@
 
     // Decode on the core side
     wire access_refill  = access_addr == ADDR_REFILL;
-    wire access_counter = access_addr >= ADDR_ERRORS && access_addr <= ADDR_TRUNCATED;
+    wire access_counter = access_addr >= ADDR_ERRORS && access_addr <= ADDR_DROPS_CREDIT;
     wire access_bucket  = access_addr[15:6] == PAGE_BUCKET;
     wire access_level   = access_addr[15:6] == PAGE_LEVEL;
     wire access_session = access_addr[15:6] == PAGE_SESSION;
@@ -295,7 +299,8 @@
     wire        clear_cycle  = core_state == CORE_DECODE && access_counter && access_write;
     wire [31:0] bank_rdata   = cfg_rdata_q[32*bank_select +: 32];
 
-    // Select a counter for reading
+    // Select a counter for reading. The counters lie at 0x0003 to 0x0008,
+    // so the three low address bits tell them apart: 0x0008 gives 0.
     always @* begin
         case (access_addr[2:0])
             ADDR_ERRORS[2:0]:      counter_value = {16'd0, errors_count};
@@ -303,6 +308,7 @@
             ADDR_DROPS_TOKEN[2:0]: counter_value = drops_token_count;
             ADDR_DROPS_ROOM[2:0]:  counter_value = drops_room_count;
             ADDR_TRUNCATED[2:0]:   counter_value = truncated_count;
+            ADDR_DROPS_CREDIT[2:0]: counter_value = drops_credit_count;
             default:               counter_value = 32'd0;
         endcase
     end
@@ -509,6 +515,7 @@
     wire clear_drops_token = clear_cycle && access_addr[2:0] == ADDR_DROPS_TOKEN[2:0];
     wire clear_drops_room  = clear_cycle && access_addr[2:0] == ADDR_DROPS_ROOM[2:0];
     wire clear_truncated   = clear_cycle && access_addr[2:0] == ADDR_TRUNCATED[2:0];
+    wire clear_drops_credit = clear_cycle && access_addr[2:0] == ADDR_DROPS_CREDIT[2:0];
 
     // Register the event counts, so that the wide adders start at a flop
     always @(posedge clk) begin
@@ -516,12 +523,14 @@
             events_copies      <= 3'd0;
             events_drops_token <= 3'd0;
             events_drops_room  <= 3'd0;
+            events_drops_credit <= 3'd0;
             events_truncated   <= 3'd0;
             events_errors      <= 3'd0;
         end else begin
             events_copies      <= count_copies;
             events_drops_token <= count_drops_token;
             events_drops_room  <= count_drops_room;
+            events_drops_credit <= count_drops_credit;
             events_truncated   <= count_truncated;
             events_errors      <= count_errors;
         end
@@ -537,12 +546,14 @@
             copies_count      <= 32'd0;
             drops_token_count <= 32'd0;
             drops_room_count  <= 32'd0;
+            drops_credit_count <= 32'd0;
             truncated_count   <= 32'd0;
         end else begin
             errors_count      <= errors_sum[16] ? 16'hFFFF : errors_sum[15:0];
             copies_count      <= add_saturate(clear_copies ? 32'd0 : copies_count, events_copies);
             drops_token_count <= add_saturate(clear_drops_token ? 32'd0 : drops_token_count, events_drops_token);
             drops_room_count  <= add_saturate(clear_drops_room ? 32'd0 : drops_room_count, events_drops_room);
+            drops_credit_count <= add_saturate(clear_drops_credit ? 32'd0 : drops_credit_count, events_drops_credit);
             truncated_count   <= add_saturate(clear_truncated ? 32'd0 : truncated_count, events_truncated);
         end
     end
--- a/rtl/top/sculpin_mce.v
+++ b/rtl/top/sculpin_mce.v
@@ -171,6 +171,7 @@
     wire [2:0] count_copies;
     wire [2:0] count_drops_token;
     wire [2:0] count_drops_room;
+    wire [2:0] count_drops_credit;
     wire [2:0] count_truncated;
     wire [2:0] count_errors;
 
@@ -213,6 +214,7 @@
         .count_copies(count_copies),
         .count_drops_token(count_drops_token),
         .count_drops_room(count_drops_room),
+        .count_drops_credit(count_drops_credit),
         .count_truncated(count_truncated)
     );
 
@@ -558,6 +560,7 @@
         .count_copies(count_copies),
         .count_drops_token(count_drops_token),
         .count_drops_room(count_drops_room),
+        .count_drops_credit(count_drops_credit),
         .count_truncated(count_truncated),
         .count_errors(count_errors),
         .bucket_write(bucket_write),
