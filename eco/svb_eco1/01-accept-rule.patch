--- a/rtl/svb_accept.sv
+++ b/rtl/svb_accept.sv
@@ -24,6 +24,7 @@
 );
 
     localparam logic [1:0] LM_HEAD = 2'd2;
+    localparam logic [19:0] NO_KEY = 20'hFFFFF;
 
     typedef enum logic [2:0] {
         WAIT,
@@ -81,8 +82,11 @@
     end
 
     // Walk the nodes in order; a parent always has a lower index
+    // A parent whose outputs were all pads keeps NO_KEY as its argmax, and
+    // no draft token is taken as verified against it.
     assign step_parent = parent[node];
     assign step_accepted = ({1'b0, node} < node_count) & accepted[step_parent]
+                         & (argmax[step_parent] != NO_KEY)
                          & (draft[node] == argmax[step_parent]);
     assign step_depth = depth[step_parent] + 4'd1;
     assign deeper = (state == WALK) & step_accepted & (step_depth > best_depth);
