--- a/rtl/xb_tile_allocator.v
+++ b/rtl/xb_tile_allocator.v
@@ -85,7 +85,7 @@
                 assign current_long[o] = head_valid[8*i+o] ? len[1] : new_len[1];
                 assign current_short[o] = head_valid[8*i+o] ? len[0] : new_len[0];
 
-                assign candidate[8*o+i] = head_valid[8*i+o] & header & ~locked[i] & ~held[o] & ~claimed[o];
+                assign candidate[8*o+i] = head_valid[8*i+o] & header & ~held[o] & ~claimed[o];
                 assign short[8*o+i] = ~(enough | (enough_with_return & out_credit[o]));
             end
 
