--- a/tests/interface/dmrs_jce_port_timing_tb.sv
+++ b/tests/interface/dmrs_jce_port_timing_tb.sv
@@ -31,12 +31,29 @@
   localparam real REPEAT_PULSE_NS     = 20.0;
   localparam int  ERROR_TRIALS        = 160;
   localparam real ERROR_STEP_NS       = 0.25;
+  localparam int  AFTER_CFG_OFFSETS   = 181;
+  localparam real AFTER_CFG_FIRST_NS  = -20.0;
+  localparam real AFTER_CFG_STEP_NS   = 0.25;
+  localparam int  AFTER_CFG_PHASES    = 8;
+  localparam real AFTER_CFG_PHASE_NS  = 1.25;
+  localparam real CFG_RESET_NS        = 45.0;
+  localparam real FIRST_READ_NS       = 11.3;
+  localparam int  CLOSE_GAPS          = 121;
+  localparam real CLOSE_STEP_NS       = 0.5;
+  localparam int  APART_GAPS          = 40;
+  localparam real APART_STEP_NS       = 1.0;
+  localparam int  CLOSE_PHASES        = 6;
+  localparam real CLOSE_PHASE_NS      = 10.0 / 6;
+  localparam int  FOLLOW_READS        = 3;
+  localparam int  GROUP_SIZE          = 10;
+  localparam int  FAULT_LINES         = 40;
 
   localparam logic [7:0]  ADDR_ID         = 8'h00;
   localparam logic [7:0]  ADDR_ERROR      = 8'h02;
   localparam logic [7:0]  ADDR_THRESHOLD  = 8'h04;
   localparam logic [31:0] ID_VALUE        = 32'h4A434502;
   localparam logic [31:0] THRESHOLD_RESET = 32'h00002000;
+  localparam logic [31:0] THRESHOLD_EARLY = 32'h00003C3C;
 
   // Figures that the interface specification states, with the clock and the
   // reset pulse figures of the 1.5 GHz grade (dmrs_jce Integration Notes,
@@ -54,6 +71,13 @@
   localparam int  ERROR_SET_EDGE   = 4;
   localparam int  LAST_BEAT_HOLD   = 3;
 
+  // Core reset minimum, and the time by which the register port has blocked
+  localparam real RESET_MIN_NS     = 8 * CORE_PERIOD_NS + 4 * CFG_PERIOD_NS;
+  localparam real LOAD_BOUND_NS    = 4 * CORE_PERIOD_NS + 3 * CFG_PERIOD_NS;
+  localparam int  READY_RISE_LATE  = 7;
+  localparam int  REPLAY_ACK_FIRST = 7;
+  localparam int  REPLAY_ACK_LAST  = 8;
+
   // -------------------------------------------------------------------------
   // Clocks
   // -------------------------------------------------------------------------
@@ -826,6 +850,742 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Core resets close to another reset
+  // -------------------------------------------------------------------------
+
+  localparam int MAX_RESETS = 2;
+  localparam int MAX_GROUPS = 20;
+
+  // Where cfg_req rose against the core reset that holds the access
+  typedef enum int {
+    BEFORE_FALL,
+    EARLY_IN_RESET,
+    LATE_IN_RESET,
+    FIRST_CYCLE,
+    CLOSE,
+    CLOSE_FIRST_CYCLE,
+    APART,
+    EARLY,
+    CASES
+  } ack_case_t;
+
+  typedef struct {
+    realtime     raised;
+    realtime     acked;
+    longint      ack_edge;
+    logic        write;
+    logic [31:0] data;
+    logic [31:0] value;
+  } access_record_t;
+
+  bit             watching = 1'b0;
+  int             falls = 0;
+  int             releases = 0;
+  realtime        fall_time [MAX_RESETS];
+  realtime        rise_time [MAX_RESETS];
+  realtime        rise_cfg_time [MAX_RESETS];
+  longint         rise_cfg_edge [MAX_RESETS];
+  longint         rise_clk_edge [MAX_RESETS];
+  realtime        start_time [MAX_RESETS];
+  int             ready_edge [MAX_RESETS];
+  realtime        core_release_time = 0.0;
+  realtime        cfg_release_time = 0.0;
+  bit             started = 1'b0;
+  bit             in_core_reset = 1'b0;
+  int             ready_up_low = 0;
+  int             beats_in_reset = 0;
+  int             acks_in_reset = 0;
+  int             high_at_release = 0;
+  realtime        performed [$];
+  access_record_t records [$];
+
+  // Totals of one sweep
+  int case_seen [CASES];
+  int case_count [CASES];
+  int ready_seen;
+  int ready_trials, ack_trials, value_trials;
+  int reads_checked, fault_lines;
+  int early_count, early_faults;
+  real early_raise_low, early_raise_high, early_ack_low, early_ack_high, early_margin_low;
+  real held_raise_low, held_raise_high;
+  int group_case [MAX_GROUPS][MAX_RESETS][CASES];
+  int group_ready [MAX_GROUPS][MAX_RESETS];
+  int group_trials [MAX_GROUPS];
+  int group_faulty [MAX_GROUPS];
+  int group_ready_faulty [MAX_GROUPS];
+
+  // The core reset starts, as seen at the ports, where s_axis_tready falls
+  // with rst_n low, and it ends where s_axis_tready rises again
+  always @(s_axis_tready) begin : ready_watch
+    if (watching && s_axis_tready === 1'b0 && rst_n === 1'b0) begin
+      in_core_reset = 1'b1;
+      if (!started) begin
+        started = 1'b1;
+        start_time[falls - 1] = $realtime;
+      end
+    end else if (watching && s_axis_tready === 1'b1) begin
+      if (rst_n === 1'b0 && started)
+        ready_up_low++;
+      else if (rst_n === 1'b1 && in_core_reset && releases > 0 && ready_edge[releases - 1] < 0)
+        ready_edge[releases - 1] = clk_edges - rise_clk_edge[releases - 1];
+      in_core_reset = 1'b0;
+    end
+  end
+
+  always @(posedge clk) begin : reset_beats
+    if (watching && started && rst_n === 1'b0 && s_axis_tvalid && s_axis_tready)
+      beats_in_reset++;
+    if (watching && dut.u_registers.access)
+      performed.push_back($realtime);
+  end
+
+  always @(posedge cfg_ack)
+    if (watching && in_core_reset)
+      acks_in_reset++;
+
+  // Trial set-up
+  task automatic begin_trial(input int trial);
+    logic [31:0] value;
+
+    reset_both(trial);
+    core_release_time = $realtime;
+    cfg_release_time  = $realtime;
+    falls           = 0;
+    releases        = 0;
+    started         = 1'b0;
+    in_core_reset   = 1'b0;
+    ready_up_low    = 0;
+    beats_in_reset  = 0;
+    acks_in_reset   = 0;
+    high_at_release = 0;
+    performed       = {};
+    records         = {};
+    s_axis_tuser    = '0;
+    s_axis_tlast    = 1'b0;
+    s_axis_tvalid   = 1'b1;
+    watching        = 1'b1;
+    access(1'b1, ADDR_THRESHOLD, THRESHOLD_EARLY, value);
+  endtask
+
+  task automatic end_trial();
+    watching      = 1'b0;
+    s_axis_tvalid = 1'b0;
+  endtask
+
+  // rst_n drivers, which note each edge for the judgement
+  task automatic lower_core_reset();
+    clear_of_edges();
+    rst_n = 1'b0;
+    fall_time[falls]  = $realtime;
+    start_time[falls] = -1.0;
+    ready_edge[falls] = -1;
+    started = 1'b0;
+    falls++;
+  endtask
+
+  task automatic raise_core_reset();
+    clear_of_edges();
+    if (s_axis_tready !== 1'b0)
+      high_at_release++;
+    rst_n = 1'b1;
+    rise_time[releases]     = $realtime;
+    rise_cfg_time[releases] = cfg_edge_time;
+    rise_cfg_edge[releases] = cfg_edges;
+    rise_clk_edge[releases] = clk_edges;
+    releases++;
+  endtask
+
+  // One access to THRESHOLD, noted with its cfg_clk edge of acknowledge
+  task automatic timed_access(input logic write, input logic [31:0] data);
+    access_record_t record;
+
+    clear_of_edges();
+    record.raised = $realtime;
+    record.write  = write;
+    record.data   = data;
+    request(write, ADDR_THRESHOLD, data);
+    wait_ack(1'b1);
+    record.acked    = cfg_edge_time;
+    record.ack_edge = cfg_ack === 1'b1 ? cfg_edges : -1;
+    record.value    = cfg_rdata;
+    #1;
+    cfg_req = 1'b0;
+    wait_ack(1'b0);
+    records.push_back(record);
+  endtask
+
+  // Judgement
+  function automatic int edge_bit(input int edge_number);
+    if (edge_number < 1)
+      return 1;
+    if (edge_number > 30)
+      return 1 << 31;
+    return 1 << edge_number;
+  endfunction
+
+  function automatic int edge_bits(input int first, input int last);
+    int bits;
+    bits = 0;
+    for (int number = first; number <= last; number++)
+      bits |= edge_bit(number);
+    return bits;
+  endfunction
+
+  function automatic string edge_text(input int bits);
+    string text;
+    text = "";
+    if (bits[0])
+      text = "before release";
+    for (int number = 1; number < 32; number++)
+      if (bits[number])
+        text = text == "" ? $sformatf("%0d", number)
+                          : $sformatf("%s,%0d", text, number);
+    if (bits[31])
+      text = {text, " and later"};
+    return text == "" ? "none" : text;
+  endfunction
+
+  function automatic int stated_bits(input ack_case_t kind);
+    case (kind)
+      BEFORE_FALL:                       return edge_bits(REPLAY_ACK_FIRST, REPLAY_ACK_LAST);
+      EARLY_IN_RESET, CLOSE:             return edge_bits(REPLAY_ACK_FIRST, HELD_ACK_LAST);
+      LATE_IN_RESET, FIRST_CYCLE, APART,
+      CLOSE_FIRST_CYCLE:                 return edge_bits(HELD_ACK_FIRST, HELD_ACK_LAST);
+      default:                           return '1;
+    endcase
+  endfunction
+
+  function automatic string case_name(input ack_case_t kind);
+    case (kind)
+      BEFORE_FALL:       return "before";
+      EARLY_IN_RESET:    return "early";
+      LATE_IN_RESET:     return "late";
+      FIRST_CYCLE:       return "after";
+      CLOSE:             return "close";
+      CLOSE_FIRST_CYCLE: return "close-after";
+      APART:             return "apart";
+      default:           return "acked-before-reset";
+    endcase
+  endfunction
+
+  // The latest reset that falls before the acknowledge, among those that
+  // rise after the request or less than two cfg_clk edges before it
+  function automatic int holding_reset(input access_record_t record);
+    int index;
+    index = -1;
+    for (int i = 0; i < releases; i++)
+      if (fall_time[i] < record.acked && record.raised < rise_cfg_time[i] + 2 * CFG_PERIOD_NS)
+        index = i;
+    return index;
+  endfunction
+
+  function automatic ack_case_t ack_case(input access_record_t record, input int index);
+    realtime earlier;
+    bit close;
+
+    earlier = index == 0 ? core_release_time : rise_time[index - 1];
+    close = fall_time[index] < earlier + RESET_MIN_NS
+            || fall_time[index] < cfg_release_time + RESET_MIN_NS;
+    if (record.raised >= rise_time[index])
+      return close ? CLOSE_FIRST_CYCLE : FIRST_CYCLE;
+    if (close)
+      return CLOSE;
+    if (record.raised < fall_time[index])
+      return BEFORE_FALL;
+    if (record.raised >= fall_time[index] + LOAD_BOUND_NS
+        || (start_time[index] >= 0.0 && record.raised >= start_time[index]))
+      return LATE_IN_RESET;
+    return EARLY_IN_RESET;
+  endfunction
+
+  // THRESHOLD returns to its reset value where a core reset starts, and
+  // keeps it until a later write. A reset whose start was not seen (the one
+  // before it had not ended) is taken to start at its fall.
+  function automatic logic [31:0] expected_value(input realtime acked);
+    realtime last_start;
+    realtime start;
+    logic [31:0] value;
+
+    last_start = -1.0;
+    for (int i = 0; i < falls; i++) begin
+      start = start_time[i] >= 0.0 ? start_time[i] : fall_time[i];
+      if (start < acked)
+        last_start = start;
+    end
+    value = last_start < 0.0 ? THRESHOLD_EARLY : THRESHOLD_RESET;
+    foreach (records[i])
+      if (records[i].write && records[i].acked > last_start && records[i].acked < acked)
+        value = records[i].data;
+    return value;
+  endfunction
+
+  function automatic realtime latest_rise(input realtime limit);
+    realtime latest;
+    latest = -1.0;
+    for (int i = 0; i < releases; i++)
+      if (rise_time[i] < limit)
+        latest = rise_time[i];
+    return latest;
+  endfunction
+
+  function automatic int performances(input realtime after, input realtime limit);
+    int count;
+    count = 0;
+    foreach (performed[i])
+      if (performed[i] > after && performed[i] <= limit)
+        count++;
+    return count;
+  endfunction
+
+  task automatic note_fault(input string label, input string what);
+    if (fault_lines < FAULT_LINES)
+      $display("fault: %s: %s", label, what);
+    else if (fault_lines == FAULT_LINES)
+      $display("fault: further faults not listed");
+    fault_lines++;
+  endtask
+
+  // An access in progress at the fall of rst_n, acknowledged before the core
+  // reset started: how long before the fall it was raised, and how long
+  // after the fall the acknowledge came
+  task automatic note_early(input access_record_t record, input int index);
+    real lead, late;
+    lead = fall_time[index] - record.raised;
+    late = record.acked - fall_time[index];
+    early_count++;
+    early_raise_low  = lead < early_raise_low ? lead : early_raise_low;
+    early_raise_high = lead > early_raise_high ? lead : early_raise_high;
+    early_ack_low    = late < early_ack_low ? late : early_ack_low;
+    early_ack_high   = late > early_ack_high ? late : early_ack_high;
+    if (start_time[index] >= 0.0 && start_time[index] - record.acked < early_margin_low)
+      early_margin_low = start_time[index] - record.acked;
+  endtask
+
+  // Such an access must be acknowledged and performed before s_axis_tready
+  // falls, and a read returns the value from before the reset. As for every
+  // access, performances wiped by an earlier reset are not counted, but the
+  // count runs on to the next request, so that a replay after this reset
+  // also counts against it.
+  function automatic string early_problem(input int k, input int index);
+    realtime first, start, next;
+    int earlier, total;
+    logic [31:0] value;
+
+    start = start_time[index];
+    next  = k + 1 < records.size() ? records[k + 1].raised : $realtime;
+    if (records[k].raised >= fall_time[index])
+      return "raised after the fall";
+    if (start < 0.0)
+      return "no s_axis_tready fall seen";
+    if (records[k].acked >= start)
+      return $sformatf("cfg_ack %0.2f ns after s_axis_tready fell", records[k].acked - start);
+
+    first   = latest_rise(records[k].acked);
+    first   = records[k].raised > first ? records[k].raised : first;
+    earlier = 0;
+    total   = 0;
+    foreach (performed[i])
+      if (performed[i] > first && performed[i] <= next) begin
+        total++;
+        if (performed[i] < start)
+          earlier++;
+      end
+    if (total != 1 || earlier != 1)
+      return $sformatf("performed %0d times, %0d before s_axis_tready fell", total, earlier);
+
+    value = expected_value(fall_time[index]);
+    if (!records[k].write && records[k].value !== value)
+      return $sformatf("returned %h against %h from before the reset", records[k].value, value);
+    return "";
+  endfunction
+
+  task automatic early_figure(input string name);
+    string measured;
+
+    if (held_raise_high > 0.0)
+      $display("%s: cfg_req %0.2f to %0.2f ns before rst_n fell, held through the reset",
+               name, held_raise_low, held_raise_high);
+    measured = "0";
+    if (early_count > 0)
+      measured = {$sformatf("%0d (cfg_req %0.1f to %0.1f ns before the fall, cfg_ack %0.1f to %0.1f ns after, ",
+                            early_count, early_raise_low, early_raise_high, early_ack_low, early_ack_high),
+                  $sformatf("%0.1f ns or more before tready fell), %0d faulty", early_margin_low, early_faults)};
+    figure({name, ": pending at fall, acked early"}, "before tready falls, once, old value", measured,
+           early_faults == 0);
+  endtask
+
+  task automatic clear_totals();
+    for (int kind = 0; kind < CASES; kind++) begin
+      case_seen[kind]  = 0;
+      case_count[kind] = 0;
+    end
+    for (int group = 0; group < MAX_GROUPS; group++) begin
+      group_trials[group] = 0;
+      group_faulty[group] = 0;
+      group_ready_faulty[group] = 0;
+      for (int i = 0; i < MAX_RESETS; i++) begin
+        group_ready[group][i] = 0;
+        for (int kind = 0; kind < CASES; kind++)
+          group_case[group][i][kind] = 0;
+      end
+    end
+    ready_seen    = 0;
+    ready_trials  = 0;
+    ack_trials    = 0;
+    value_trials  = 0;
+    reads_checked = 0;
+    fault_lines   = 0;
+    early_count      = 0;
+    early_raise_low  = 1.0e9;
+    early_raise_high = -1.0e9;
+    early_ack_low    = 1.0e9;
+    early_ack_high   = -1.0e9;
+    early_margin_low = 1.0e9;
+    early_faults     = 0;
+    held_raise_low   = 1.0e9;
+    held_raise_high  = -1.0e9;
+  endtask
+
+  task automatic judge_trial(input int group, input string label);
+    bit ready_fault, edge_fault, value_fault;
+
+    group_trials[group]++;
+
+    ready_fault = ready_up_low != 0 || beats_in_reset != 0 || high_at_release != 0;
+    if (ready_fault)
+      note_fault(label, $sformatf("s_axis_tready up %0d times, %0d beats taken in reset, high at %0d releases",
+                                  ready_up_low, beats_in_reset, high_at_release));
+    for (int i = 0; i < releases; i++) begin
+      if (ready_edge[i] < 0)
+        continue;
+      ready_seen |= edge_bit(ready_edge[i]);
+      group_ready[group][i] |= edge_bit(ready_edge[i]);
+      if (ready_edge[i] < READY_RISE_EDGE || ready_edge[i] > READY_RISE_LATE) begin
+        ready_fault = 1'b1;
+        note_fault(label, $sformatf("s_axis_tready rose at clk edge %0d after release %0d",
+                                    ready_edge[i], i + 1));
+      end
+    end
+
+    if (acks_in_reset != 0)
+      note_fault(label, $sformatf("cfg_ack rose %0d times in the core reset", acks_in_reset));
+
+    edge_fault  = 1'b0;
+    value_fault = 1'b0;
+    foreach (records[k]) begin
+      int index, number, count;
+      realtime latest;
+      ack_case_t kind;
+      string access_label, problem;
+
+      access_label = $sformatf("%s %0.2f ns after the first fall", records[k].write ? "write" : "read",
+                               records[k].raised - fall_time[0]);
+      if (records[k].ack_edge < 0) begin
+        edge_fault = 1'b1;
+        note_fault(label, {access_label, ", no cfg_ack"});
+        continue;
+      end
+
+      index = holding_reset(records[k]);
+      if (index >= 0 && records[k].acked < rise_time[index]) begin
+        number = records[k].ack_edge - rise_cfg_edge[index];
+        group_case[group][index][EARLY] |= edge_bit(number);
+        note_early(records[k], index);
+        problem = early_problem(k, index);
+        if (problem != "") begin
+          edge_fault = 1'b1;
+          early_faults++;
+          note_fault(label, $sformatf("%s, cfg_ack %0.2f ns after fall %0d, %s", access_label,
+                                      records[k].acked - fall_time[index], index + 1, problem));
+        end
+      end else if (index >= 0) begin
+        kind   = ack_case(records[k], index);
+        number = records[k].ack_edge - rise_cfg_edge[index];
+        case_seen[kind] |= edge_bit(number);
+        case_count[kind]++;
+        group_case[group][index][kind] |= edge_bit(number);
+        if ((stated_bits(kind) & edge_bit(number)) == 0) begin
+          edge_fault = 1'b1;
+          note_fault(label, $sformatf("%s, cfg_ack at edge %0d after release %0d (%s)", access_label,
+                                      number, index + 1, case_name(kind)));
+        end
+        if (index == 0 && releases > 1 && records[k].acked < fall_time[1] && kind == LATE_IN_RESET) begin
+          case_seen[APART] |= edge_bit(number);
+          case_count[APART]++;
+        end
+        if (records[k].raised < fall_time[index]) begin
+          held_raise_low  = fall_time[index] - records[k].raised < held_raise_low
+                            ? fall_time[index] - records[k].raised : held_raise_low;
+          held_raise_high = fall_time[index] - records[k].raised > held_raise_high
+                            ? fall_time[index] - records[k].raised : held_raise_high;
+        end
+      end
+      latest = latest_rise(records[k].acked);
+      count  = performances(records[k].raised > latest ? records[k].raised : latest, records[k].acked);
+      if (count != 1) begin
+        value_fault = 1'b1;
+        note_fault(label, $sformatf("%s, performed %0d times", access_label, count));
+      end
+
+      if (!records[k].write) begin
+        reads_checked++;
+        if (records[k].value !== expected_value(records[k].acked)) begin
+          value_fault = 1'b1;
+          note_fault(label, $sformatf("%s, returned %h against %h", access_label, records[k].value,
+                                      expected_value(records[k].acked)));
+        end
+      end
+    end
+
+    ready_trials += ready_fault;
+    ack_trials   += acks_in_reset != 0;
+    value_trials += value_fault;
+    group_ready_faulty[group] += ready_fault;
+    if (ready_fault || acks_in_reset != 0 || edge_fault || value_fault)
+      group_faulty[group]++;
+  endtask
+
+  task automatic ack_figure(input string name, input ack_case_t kind);
+    int stated;
+    stated = stated_bits(kind);
+    figure(name, edge_text(stated),
+           $sformatf("%s (%0d accesses)", edge_text(case_seen[kind]), case_count[kind]),
+           case_count[kind] > 0 && (case_seen[kind] & ~stated) == 0);
+  endtask
+
+  // rst_n falls from 20 ns before to 25 ns after cfg_rst_n rises. The first
+  // access after the configuration reset, a read of THRESHOLD, is raised
+  // 11.3 ns after the rise, and must return the reset value.
+  task automatic after_cfg_reset();
+    int trial;
+    int trials;
+
+    clear_totals();
+    trial = 0;
+    for (int step = 0; step < AFTER_CFG_OFFSETS; step++) begin
+      real offset;
+      offset = AFTER_CFG_FIRST_NS + step * AFTER_CFG_STEP_NS;
+      for (int phase = 0; phase < AFTER_CFG_PHASES; phase++) begin
+        realtime release_time;
+
+        begin_trial(trial);
+        @(posedge cfg_clk);
+        release_time = $realtime + 60.0 - 1.3 + phase * AFTER_CFG_PHASE_NS;
+
+        fork
+          begin
+            #(release_time - CFG_RESET_NS - $realtime);
+            clear_of_edges();
+            cfg_rst_n = 1'b0;
+            #(CFG_RESET_NS);
+            clear_of_edges();
+            cfg_rst_n = 1'b1;
+            cfg_release_time = $realtime;
+          end
+          begin
+            #(release_time + offset - $realtime);
+            lower_core_reset();
+            #(RESET_MIN_NS);
+            raise_core_reset();
+          end
+          begin
+            #(release_time + FIRST_READ_NS - $realtime);
+            timed_access(1'b0, 32'd0);
+          end
+        join
+
+        #50;
+        end_trial();
+        judge_trial(step / GROUP_SIZE, $sformatf("rst_n %0.2f ns after cfg_rst_n, phase %0d", offset, phase));
+        trial++;
+      end
+    end
+    trials = trial;
+
+    $display("rst_n fall against the cfg_rst_n rise, %0d phases each:", AFTER_CFG_PHASES);
+    for (int group = 0; group * GROUP_SIZE < AFTER_CFG_OFFSETS; group++) begin
+      int last;
+      last = (group + 1) * GROUP_SIZE - 1 < AFTER_CFG_OFFSETS - 1 ? (group + 1) * GROUP_SIZE - 1
+                                                                  : AFTER_CFG_OFFSETS - 1;
+      $display("  %6.2f to %6.2f ns  trials %3d  cfg_ack edge %-12s tready edge %-4s tready up %2d  faulty %2d",
+               AFTER_CFG_FIRST_NS + group * GROUP_SIZE * AFTER_CFG_STEP_NS,
+               AFTER_CFG_FIRST_NS + last * AFTER_CFG_STEP_NS, group_trials[group],
+               edge_text(group_case[group][0][CLOSE] | group_case[group][0][EARLY]),
+               edge_text(group_ready[group][0]), group_ready_faulty[group], group_faulty[group]);
+    end
+
+    figure("rst_n after cfg_rst_n: tready up or beat in reset", "0",
+           $sformatf("%0d of %0d trials", ready_trials, trials), ready_trials == 0);
+    figure("rst_n after cfg_rst_n: tready rise, clk edge", span(READY_RISE_EDGE, READY_RISE_LATE),
+           edge_text(ready_seen),
+           ready_seen != 0 && (ready_seen & ~edge_bits(READY_RISE_EDGE, READY_RISE_LATE)) == 0);
+    figure("rst_n after cfg_rst_n: cfg_ack in the core reset", "0",
+           $sformatf("%0d of %0d trials", ack_trials, trials), ack_trials == 0);
+    ack_figure("rst_n after cfg_rst_n: cfg_ack edge, held read", CLOSE);
+    early_figure("rst_n after cfg_rst_n");
+    figure("rst_n after cfg_rst_n: wrong reads, not once", "0",
+           $sformatf("%0d of %0d trials, %0d reads", value_trials, trials, reads_checked),
+           value_trials == 0 && reads_checked > 0);
+    figure("rst_n after cfg_rst_n: reads pending at the fall", $sformatf("%0d", trials),
+           $sformatf("%0d", case_count[CLOSE] + early_count), case_count[CLOSE] + early_count == trials);
+  endtask
+
+  // Gaps beyond 60 ns are swept coarsely, so that accesses held by the first
+  // reset are also acknowledged before the second falls
+  function automatic real gap_of(input int step);
+    return step < CLOSE_GAPS ? step * CLOSE_STEP_NS
+                             : (CLOSE_GAPS - 1) * CLOSE_STEP_NS + (step - CLOSE_GAPS + 1) * APART_STEP_NS;
+  endfunction
+
+  function automatic int gap_group(input int step);
+    return step < CLOSE_GAPS ? step / GROUP_SIZE
+                             : (CLOSE_GAPS + GROUP_SIZE - 1) / GROUP_SIZE + (step - CLOSE_GAPS) / GROUP_SIZE;
+  endfunction
+
+  // The access raised before the first fall leads it by 2 to 40 ns
+  localparam int LEADS = 20;
+
+  function automatic real lead_of(input int step, input int phase);
+    return 2.0 + ((step + 7 * phase) % LEADS) * 2.0;
+  endfunction
+
+  // Two rst_n pulses of the minimum length, the second falling 0 to 100 ns
+  // after the first rises. One access to THRESHOLD per trial starts at a
+  // point set by the kind below, then reads follow until the second release.
+  task automatic two_core_resets();
+    string kind_names [6] = '{"before", "early", "late", "gap", "second", "after"};
+    int lead_held [LEADS];
+    int lead_early [LEADS];
+    int trial;
+    int trials;
+
+    for (int lead = 0; lead < LEADS; lead++) begin
+      lead_held[lead]  = 0;
+      lead_early[lead] = 0;
+    end
+
+    clear_totals();
+    trial = 0;
+    for (int step = 0; step < CLOSE_GAPS + APART_GAPS; step++) begin
+      real gap;
+      gap = gap_of(step);
+      for (int kind = 0; kind < 6; kind++) begin
+        for (int phase = 0; phase < CLOSE_PHASES; phase++) begin
+          realtime first_fall;
+          logic write;
+          logic [31:0] data;
+
+          begin_trial(trial);
+          write = phase % 2;
+          data  = 32'h0000_5000 + trial;
+          @(posedge cfg_clk);
+          first_fall = $realtime + 50.0 + phase * CLOSE_PHASE_NS;
+
+          fork
+            begin
+              #(first_fall - $realtime);
+              lower_core_reset();
+              #(RESET_MIN_NS);
+              raise_core_reset();
+              #(gap);
+              lower_core_reset();
+              #(RESET_MIN_NS);
+              raise_core_reset();
+            end
+            begin
+              case (kind)
+                0: #(first_fall - lead_of(step, phase) - $realtime);
+                1: #(first_fall + 6.0 - $realtime);
+                2: #(first_fall + 36.0 - $realtime);
+                3: begin
+                  wait (releases == 1);
+                  #(gap / 2.0);
+                end
+                4: begin
+                  wait (falls == 2);
+                  #20;
+                end
+                default: begin
+                  wait (releases == 2);
+                  @(posedge cfg_clk);
+                  #1;
+                end
+              endcase
+              timed_access(write, data);
+              for (int read = 0; read < FOLLOW_READS && releases < 2; read++) begin
+                @(posedge cfg_clk);
+                #1;
+                timed_access(1'b0, 32'd0);
+              end
+            end
+          join
+
+          #100;
+          timed_access(1'b0, 32'd0);
+          end_trial();
+          if (kind == 0) begin
+            if (records[0].acked < (start_time[0] >= 0.0 ? start_time[0] : rise_time[0]))
+              lead_early[int'((lead_of(step, phase) - 2.0) / 2.0)]++;
+            else
+              lead_held[int'((lead_of(step, phase) - 2.0) / 2.0)]++;
+          end
+          judge_trial(gap_group(step), $sformatf("gap %0.1f ns, %s %s, phase %0d", gap,
+                                                   kind_names[kind], write ? "write" : "read", phase));
+          trial++;
+        end
+      end
+    end
+    trials = trial;
+
+    $display("second rst_n fall against the first rise, cfg_ack edges by release and case:");
+    for (int first = 0; first < CLOSE_GAPS + APART_GAPS; ) begin
+      int group, last;
+      string line;
+      group = gap_group(first);
+      last  = first;
+      while (last + 1 < CLOSE_GAPS + APART_GAPS && gap_group(last + 1) == group)
+        last++;
+      line = $sformatf("  %5.1f to %5.1f ns  trials %3d  tready up %3d  faulty %3d  tready %s / %s ",
+                       gap_of(first), gap_of(last), group_trials[group], group_ready_faulty[group],
+                       group_faulty[group],
+                       edge_text(group_ready[group][0]), edge_text(group_ready[group][1]));
+      first = last + 1;
+      for (int i = 0; i < MAX_RESETS; i++) begin
+        line = {line, $sformatf(" | release %0d:", i + 1)};
+        for (int kind = 0; kind < CASES; kind++)
+          if (kind != APART && group_case[group][i][kind] != 0)
+            line = {line, $sformatf(" %s %s", case_name(ack_case_t'(kind)),
+                                    edge_text(group_case[group][i][kind]))};
+      end
+      $display("%s", line);
+    end
+
+    $display("cfg_req before the first fall, idle port, by lead:");
+    for (int lead = 0; lead < LEADS; lead++)
+      $display("  %4.1f ns  held through the reset %3d  acked before the reset %3d",
+               2.0 + lead * 2.0, lead_held[lead], lead_early[lead]);
+
+    figure("two rst_n pulses: tready up or beat in reset", "0",
+           $sformatf("%0d of %0d trials", ready_trials, trials), ready_trials == 0);
+    figure("two rst_n pulses: tready rise, clk edge", span(READY_RISE_EDGE, READY_RISE_LATE),
+           edge_text(ready_seen),
+           ready_seen != 0 && (ready_seen & ~edge_bits(READY_RISE_EDGE, READY_RISE_LATE)) == 0);
+    figure("two rst_n pulses: cfg_ack in the core reset", "0",
+           $sformatf("%0d of %0d trials", ack_trials, trials), ack_trials == 0);
+    ack_figure("two rst_n pulses: ack, cfg_req before rst_n fell", BEFORE_FALL);
+    ack_figure("two rst_n pulses: ack, cfg_req early in the reset", EARLY_IN_RESET);
+    ack_figure("two rst_n pulses: ack, cfg_req late in the reset", LATE_IN_RESET);
+    ack_figure("two rst_n pulses: ack, cfg_req in first cycle after", FIRST_CYCLE);
+    ack_figure("two rst_n pulses: ack, second under 8T+4C after", CLOSE);
+    ack_figure("two rst_n pulses: ack between, cfg_req late in 1st", APART);
+    early_figure("two rst_n pulses");
+    figure("two rst_n pulses: wrong reads, not once", "0",
+           $sformatf("%0d of %0d trials, %0d reads", value_trials, trials, reads_checked),
+           value_trials == 0 && reads_checked > 0);
+    ack_figure("two rst_n pulses: ack, first cycle after close 2nd", CLOSE_FIRST_CYCLE);
+  endtask
+
+  // -------------------------------------------------------------------------
   // Run
   // -------------------------------------------------------------------------
 
@@ -846,6 +1606,8 @@
     repeated_write();
     error_timing();
     back_to_back();
+    after_cfg_reset();
+    two_core_resets();
 
     if (failures == 0) begin
       $display("PASS");
