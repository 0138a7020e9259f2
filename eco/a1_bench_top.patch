--- a/tb/top/fhc_top_tb.sv
+++ b/tb/top/fhc_top_tb.sv
@@ -3891,7 +3891,7 @@
     end
     expect_equal(notices_of(hot), 1, "notices of the hot handle");
     foreach (ids[i]) begin
-      if (!outstanding.exists(int'(ids[i]))) begin
+      if (response_log.exists(int'(ids[i]))) begin
         fail("hot handle lookup answered before its fill");
       end
     end
@@ -4127,6 +4127,9 @@
       "random":          test_random();
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
+    if (revision_a1 && test_name == "permission") begin
+      test_a1_squash();
+    end
 
     final_checks();
     $display("INFO %s seed %0d: %0d requests, %0d responses, %0d handle notices, %0d permission notices, %0d commands, %0d cycles",
@@ -4143,4 +4146,6 @@
     $finish;
   end
 
+  `include "fhc_top_tb_a1.svh"
+
 endmodule
--- /dev/null
+++ b/tb/top/fhc_top_tb_a1.svh
@@ -0,0 +1,127 @@
+// ============================================================================
+// fhc_top_tb_a1.svh
+// Top testbench cases of the A1 respin
+// ============================================================================
+
+  // ==========================================================================
+  // Root squash of gid 0
+  // ==========================================================================
+
+  typedef struct {
+    logic [15:0] id;
+    int          setting;
+    logic [31:0] uid;
+    logic [31:0] gid;
+    logic [3:0]  flavor;
+  } squash_case_t;
+
+  function automatic logic [31:0] nonzero_word();
+    logic [31:0] word;
+    word = random32();
+    word |= 32'd1 << random_below(32);
+    return word;
+  endfunction
+
+  // Every flavor code under each squash setting, with the request uid and
+  // gid each 0 or not, then under root squash alone a single set bit in
+  // every position of each ID.
+  task automatic test_a1_squash();
+    int           h;
+    logic [31:0]  key;
+    logic [31:0]  uid_choice [2];
+    logic [31:0]  gid_choice [2];
+    perm_entry_t  entries [4];
+    squash_case_t cases [$];
+    squash_case_t item;
+    request_t     request;
+    response_t    response;
+    logic [31:0]  expected_uid;
+    logic [31:0]  expected_gid;
+    int           mapped_gid_zero;
+    int           kept_gid;
+    int           wrong;
+
+    // Setting s has root squash in bit 0 and all squash in bit 1
+    h = new_handle(24, 1'b1, 0);
+    for (int s = 0; s < 4; s++) begin
+      key = perm_key(export_list[0], client_list[s]);
+      entries[s] = '{anon_gid: 32'hfffd_0000 + 32'(s), anon_uid: 32'hfffe_0000 + 32'(s), op_mask: 8'hff,
+                     all_squash: s[1], root_squash: s[0], flavor_mask: 8'hff};
+      export_table[key] = entries[s];
+      fill_perm(key);
+    end
+    wait_commands_done(2000);
+    lookup_with(good_request(h, 0, 100));
+
+    for (int flavor = 0; flavor < 16; flavor++) begin
+      for (int s = 0; s < 4; s++) begin
+        uid_choice[0] = 32'd0;
+        uid_choice[1] = nonzero_word();
+        gid_choice[0] = 32'd0;
+        gid_choice[1] = nonzero_word();
+        for (int pair = 0; pair < 4; pair++) begin
+          cases.push_back('{id: 16'd0, setting: s, uid: uid_choice[pair / 2], gid: gid_choice[pair % 2],
+                            flavor: 4'(flavor)});
+        end
+      end
+    end
+    for (int k = 0; k < 32; k++) begin
+      cases.push_back('{id: 16'd0, setting: 1, uid: 32'd1 << k, gid: 32'd0, flavor: 4'(random_below(8))});
+      cases.push_back('{id: 16'd0, setting: 1, uid: 32'd0, gid: 32'd1 << k, flavor: 4'(random_below(8))});
+    end
+    cases.push_back('{id: 16'd0, setting: 1, uid: 32'hffff_ffff, gid: 32'hffff_ffff, flavor: 4'd1});
+
+    foreach (cases[i]) begin
+      wait_queue_below(6);
+      request = good_request(h, cases[i].setting, 100);
+      request.uid = cases[i].uid;
+      request.gid = cases[i].gid;
+      request.flavor = cases[i].flavor;
+      cases[i].id = request.request_id;
+      queue_request(request);
+    end
+    wait_idle(8000, "A1 squash cases");
+
+    // Expected IDs from the squash table, apart from the reference model
+    mapped_gid_zero = 0;
+    kept_gid = 0;
+    wrong = 0;
+    foreach (cases[i]) begin
+      item = cases[i];
+      if (!response_log.exists(int'(item.id))) begin
+        fail($sformatf("A1 squash: request %h has no response", item.id));
+        wrong++;
+        continue;
+      end
+      response = response_log[int'(item.id)];
+      if (item.flavor >= 8) begin
+        if (response.status != STATUS_WRONGSEC || response.uid != 0 || response.gid != 0) begin
+          wrong++;
+          fail($sformatf("A1 squash: flavor %0d answered status %0d uid %h gid %h, expected WRONGSEC with zero IDs",
+                         item.flavor, response.status, response.uid, response.gid));
+        end
+        continue;
+      end
+      expected_uid = entries[item.setting].all_squash || (entries[item.setting].root_squash && item.uid == 0)
+                     ? entries[item.setting].anon_uid : item.uid;
+      expected_gid = entries[item.setting].all_squash || (entries[item.setting].root_squash && item.gid == 0)
+                     ? entries[item.setting].anon_gid : item.gid;
+      if (response.status != STATUS_OK || response.uid != expected_uid || response.gid != expected_gid) begin
+        wrong++;
+        fail($sformatf("A1 squash: root %b all %b flavor %0d uid %h gid %h answered status %0d uid %h gid %h, expected uid %h gid %h",
+                       entries[item.setting].root_squash, entries[item.setting].all_squash, item.flavor,
+                       item.uid, item.gid, response.status, response.uid, response.gid, expected_uid,
+                       expected_gid));
+      end
+      if (item.setting == 1 && item.gid == 0) begin
+        mapped_gid_zero++;
+      end else if (item.setting == 1) begin
+        kept_gid++;
+      end
+    end
+    $display("INFO A1 squash: %0d requests, %0d answered wrong; under root squash alone %0d with gid 0 and %0d with another gid",
+             cases.size(), wrong, mapped_gid_zero, kept_gid);
+    if (wrong > 0) begin
+      fail($sformatf("A1 squash: %0d of %0d requests answered wrong", wrong, cases.size()));
+    end
+  endtask
