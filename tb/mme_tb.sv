// ============================================================================
// mme_tb.sv : Lastovo-MME top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module mme_tb;

  import mme_pkg::*;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int SPACING          = 216 / LANES;
  localparam int STEP_CYCLES      = 450;
  localparam int TURNAROUND_LIMIT = 160;
  localparam int ALIGN_LAST       = 398;
  localparam int RESET_LATENCY    = 4;
  localparam int RELEASE_LIMIT    = 5;
  localparam int EVAL_FIELDS      = 21;
  localparam int RECORD_FIELDS    = 11;
  localparam int MAX_EVALS        = 256;
  localparam int MAX_SLOTS        = 2048;
  localparam int MAX_GROUPS       = 1024;
  localparam int CTRL_TIMEOUT     = 20000;
  localparam int READY_TIMEOUT    = 20000;
  localparam int DRAIN_TIMEOUT    = 6000;
  localparam int ERROR_PRINTS     = 40;

  localparam int F_MACHINE = 0;
  localparam int F_BANK    = 1;
  localparam int F_VA      = 2;
  localparam int F_VB      = 3;
  localparam int F_VC      = 4;
  localparam int F_TLOAD   = 5;
  localparam int F_G11     = 6;
  localparam int F_G22     = 7;
  localparam int F_G33     = 8;
  localparam int F_G12     = 9;
  localparam int F_G13     = 10;
  localparam int F_G23     = 11;
  localparam int F_IHA     = 12;
  localparam int F_IHB     = 13;
  localparam int F_IHC     = 14;
  localparam int F_SPEED   = 15;
  localparam int F_ANGLE   = 16;
  localparam int F_IA      = 17;
  localparam int F_IB      = 18;
  localparam int F_IC      = 19;
  localparam int F_T       = 20;

  localparam logic [11:0] REG_CONTROL  = 12'h000;
  localparam logic [11:0] REG_SWAP     = 12'h001;
  localparam logic [11:0] REG_STATUS   = 12'h002;
  localparam logic [11:0] REG_BUSY     = 12'h003;
  localparam logic [11:0] REG_STEPS    = 12'h004;
  localparam logic [11:0] REG_ADMITTED = 12'h005;
  localparam logic [11:0] REG_DROPPED  = 12'h006;
  localparam logic [11:0] REG_CONFIG   = 12'h007;

  localparam logic [31:0] CONFIG_VALUE = 32'(MACHINES * 16 + LANES);

  localparam int MODE_STEPPED = 0;
  localparam int MODE_PACKED  = 1;
  localparam int MODE_BURST   = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                   core_clk             = 1'b0;
  logic                   ctrl_clk             = 1'b0;
  logic                   core_rst_n           = 1'b0;
  logic                   ctrl_rst_n           = 1'b0;
  logic                   scan_en              = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in              = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic                   sol_volt_valid;
  logic                   sol_volt_ready;
  logic [3:0]             sol_volt_machine;
  logic [95:0]            sol_volt_data;
  logic                   sol_stamp_valid;
  logic                   sol_stamp_ready;
  logic [3:0]             sol_stamp_machine;
  logic [1:0]             sol_stamp_beat;
  logic [95:0]            sol_stamp_data;
  logic                   sol_step;

  logic                   shaft_torque_valid;
  logic [3:0]             shaft_torque_machine;
  logic [31:0]            shaft_torque;
  logic                   shaft_state_valid;
  logic [3:0]             shaft_state_machine;
  logic [31:0]            shaft_speed;
  logic [31:0]            shaft_angle;

  logic                   ctrl_req;
  logic                   ctrl_write;
  logic [11:0]            ctrl_addr;
  logic [31:0]            ctrl_wdata;
  logic                   ctrl_ack;
  logic [31:0]            ctrl_rdata;

  logic                   probe_valid;
  logic [63:0]            probe_data;

  // Inputs reach the design 100 ps after the bench drives them, so that the
  // design and the monitors sample what the bench drove at the previous edge.
  logic          sol_volt_valid_drive        = 1'b0;
  logic [3:0]    sol_volt_machine_drive      = 4'd0;
  logic [95:0]   sol_volt_data_drive         = '0;
  logic          sol_stamp_ready_drive       = 1'b1;
  logic          sol_step_drive              = 1'b0;
  logic          shaft_torque_valid_drive    = 1'b0;
  logic [3:0]    shaft_torque_machine_drive  = 4'd0;
  logic [31:0]   shaft_torque_drive          = 32'd0;
  logic          ctrl_req_drive              = 1'b0;
  logic          ctrl_write_drive            = 1'b0;
  logic [11:0]   ctrl_addr_drive             = 12'd0;
  logic [31:0]   ctrl_wdata_drive            = 32'd0;

  assign #0.1 sol_volt_valid        = sol_volt_valid_drive;
  assign #0.1 sol_volt_machine      = sol_volt_machine_drive;
  assign #0.1 sol_volt_data         = sol_volt_data_drive;
  assign #0.1 sol_stamp_ready       = sol_stamp_ready_drive;
  assign #0.1 sol_step              = sol_step_drive;
  assign #0.1 shaft_torque_valid    = shaft_torque_valid_drive;
  assign #0.1 shaft_torque_machine  = shaft_torque_machine_drive;
  assign #0.1 shaft_torque          = shaft_torque_drive;
  assign #0.1 ctrl_req              = ctrl_req_drive;
  assign #0.1 ctrl_write            = ctrl_write_drive;
  assign #0.1 ctrl_addr             = ctrl_addr_drive;
  assign #0.1 ctrl_wdata            = ctrl_wdata_drive;

  mme dut (
    .sol_volt_valid       (sol_volt_valid),
    .sol_volt_ready       (sol_volt_ready),
    .sol_volt_machine     (sol_volt_machine),
    .sol_volt_data        (sol_volt_data),
    .sol_stamp_valid      (sol_stamp_valid),
    .sol_stamp_ready      (sol_stamp_ready),
    .sol_stamp_machine    (sol_stamp_machine),
    .sol_stamp_beat       (sol_stamp_beat),
    .sol_stamp_data       (sol_stamp_data),
    .sol_step             (sol_step),
    .shaft_torque_valid   (shaft_torque_valid),
    .shaft_torque_machine (shaft_torque_machine),
    .shaft_torque         (shaft_torque),
    .shaft_state_valid    (shaft_state_valid),
    .shaft_state_machine  (shaft_state_machine),
    .shaft_speed          (shaft_speed),
    .shaft_angle          (shaft_angle),
    .ctrl_clk             (ctrl_clk),
    .ctrl_rst_n           (ctrl_rst_n),
    .ctrl_req             (ctrl_req),
    .ctrl_write           (ctrl_write),
    .ctrl_addr            (ctrl_addr),
    .ctrl_wdata           (ctrl_wdata),
    .ctrl_ack             (ctrl_ack),
    .ctrl_rdata           (ctrl_rdata),
    .probe_valid          (probe_valid),
    .probe_data           (probe_data),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // Icarus takes no case on a string, so the test name is held packed
  bit [191:0]  test_name   = "workload";
  string       case_name   = "workload";
  string       next_case   = "";
  int          seed        = 1;
  real         core_period = 1.111;
  real         ctrl_period = 1.3;
  real         ctrl_period_run = 0.0;
  int          machine_limit = MACHINES;
  real         reset_length;
  int          traffic_mode = MODE_STEPPED;
  bit          probe_wanted = 1'b0;
  bit          measure_figures = 1'b0;
  bit          shuffle_order = 1'b0;
  bit          torque_at_admission = 1'b0;
  bit          torque_in_transfer = 1'b0;
  bit          stamp_random = 1'b0;
  real         time_limit_ns = 400000.0;

  int unsigned random_state = 32'h1234_5678;

  // ==========================================================================
  // Error accounting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] sine_table    [0:255];
  logic [63:0] bank_words    [0:2*LANES*256-1];
  logic [63:0] state_initial [0:127];
  logic [63:0] state_final   [0:127];
  logic [31:0] eval_fields   [0:MAX_EVALS*EVAL_FIELDS-1];
  logic [63:0] record_fields [0:MAX_EVALS*RECORD_FIELDS-1];
  int          eval_count = 0;
  bit          machine_used [0:MACHINES-1];
  bit          bank_used    [0:1];
  int          machine_evals [0:MACHINES-1];
  int          distinct_machines = 0;

  function automatic logic [31:0] field(int evaluation, int index);
    return eval_fields[evaluation * EVAL_FIELDS + index];
  endfunction

  function automatic logic [63:0] record_after(int evaluation, int word);
    return record_fields[evaluation * RECORD_FIELDS + word];
  endfunction

  function automatic logic [63:0] bank_word(int bank, int lane, int word);
    return bank_words[(bank * LANES + lane) * 256 + word];
  endfunction

  task automatic read_case();
    string path;
    path = {"tests/cases/", case_name};

    for (int i = 0; i < 256; i++)
      sine_table[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 2 * LANES * 256; i++)
      bank_words[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < 128; i++) begin
      state_initial[i] = 64'hFFFF_FFFF_FFFF_FFFF;
      state_final[i]   = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    for (int i = 0; i < MAX_EVALS * EVAL_FIELDS; i++)
      eval_fields[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_EVALS * RECORD_FIELDS; i++)
      record_fields[i] = 64'hFFFF_FFFF_FFFF_FFFF;

    $readmemh({path, "/sine.hex"}, sine_table);
    for (int bank = 0; bank < 2; bank++)
      for (int lane = 0; lane < LANES; lane++)
        $readmemh($sformatf("%s/bank%0d_lane%0d.hex", path, bank, lane), bank_words,
                  (bank * LANES + lane) * 256, (bank * LANES + lane) * 256 + 255);
    $readmemh({path, "/state.hex"}, state_initial);
    $readmemh({path, "/state_final.hex"}, state_final);
    $readmemh({path, "/evals.hex"}, eval_fields);
    $readmemh({path, "/records.hex"}, record_fields);

    // missing or short files
    if (sine_table[255] == 32'hFFFF_FFFF)
      fail({"case file missing or short: ", path, "/sine.hex"});
    if (state_initial[127] == 64'hFFFF_FFFF_FFFF_FFFF)
      fail({"case file missing or short: ", path, "/state.hex"});
    if (state_final[127] == 64'hFFFF_FFFF_FFFF_FFFF)
      fail({"case file missing or short: ", path, "/state_final.hex"});

    eval_count = 0;
    while (eval_count < MAX_EVALS && field(eval_count, F_MACHINE) < 32'd16)
      eval_count++;
    if (eval_count == 0)
      fail({"case has no evaluations: ", path, "/evals.hex"});

    foreach (machine_used[m]) begin
      machine_used[m] = 1'b0;
      machine_evals[m] = 0;
    end
    bank_used[0] = 1'b0;
    bank_used[1] = 1'b0;
    for (int e = 0; e < eval_count; e++) begin
      int machine;
      machine = int'(field(e, F_MACHINE));
      if (machine >= MACHINES || field(e, F_BANK) > 32'd1) begin
        fail($sformatf("evaluation %0d has machine %0d bank %0d", e, machine, field(e, F_BANK)));
        continue;
      end
      if (machine >= machine_limit)
        continue;
      machine_used[machine] = 1'b1;
      machine_evals[machine]++;
      bank_used[field(e, F_BANK)] = 1'b1;
      if (record_after(e, 10) == 64'hFFFF_FFFF_FFFF_FFFF)
        fail($sformatf("records.hex has no line for evaluation %0d", e));
    end
    distinct_machines = 0;
    foreach (machine_used[m])
      if (machine_used[m])
        distinct_machines++;
    for (int bank = 0; bank < 2; bank++)
      if (bank_used[bank])
        for (int lane = 0; lane < LANES; lane++)
          if (bank_word(bank, lane, 255) == 64'hFFFF_FFFF_FFFF_FFFF)
            fail($sformatf("case file missing or short: %s/bank%0d_lane%0d.hex", path, bank, lane));

    $display("case %s: %0d evaluations, %0d machines, banks %0d%0d", case_name, eval_count,
             distinct_machines, bank_used[0], bank_used[1]);
  endtask

  // ==========================================================================
  // Presentation plan
  // ==========================================================================

  // one slot is one presentation of voltages; a slot with evaluation -1 carries
  // an index of MACHINES or more
  int     slot_total = 0;
  int     slot_eval          [0:MAX_SLOTS-1];
  int     slot_index         [0:MAX_SLOTS-1];
  bit     slot_garbage       [0:MAX_SLOTS-1];
  bit     slot_alias         [0:MAX_SLOTS-1];
  bit     slot_held          [0:MAX_SLOTS-1];
  bit     slot_timed         [0:MAX_SLOTS-1];
  bit     slot_probe         [0:MAX_SLOTS-1];
  bit     slot_stamped       [0:MAX_SLOTS-1];
  bit     slot_shafted       [0:MAX_SLOTS-1];
  bit     slot_probed        [0:MAX_SLOTS-1];
  bit     slot_transferred   [0:MAX_SLOTS-1];
  bit     slot_complete      [0:MAX_SLOTS-1];
  longint slot_valid_edge    [0:MAX_SLOTS-1];
  longint slot_transfer_edge [0:MAX_SLOTS-1];
  longint slot_stamp_edge    [0:MAX_SLOTS-1];

  int plan [$];
  int group_count = 0;
  int group_start  [0:MAX_GROUPS-1];
  int group_length [0:MAX_GROUPS-1];
  int group_bank   [0:MAX_GROUPS-1];

  function automatic int new_slot(int evaluation, int index);
    int slot;
    slot = slot_total;
    slot_total++;
    slot_eval[slot] = evaluation;
    slot_index[slot] = index;
    slot_garbage[slot] = 1'b0;
    slot_alias[slot] = 1'b0;
    slot_held[slot] = 1'b0;
    slot_timed[slot] = 1'b0;
    slot_probe[slot] = 1'b0;
    slot_stamped[slot] = 1'b0;
    slot_shafted[slot] = 1'b0;
    slot_probed[slot] = 1'b0;
    slot_transferred[slot] = 1'b0;
    slot_complete[slot] = 1'b0;
    slot_valid_edge[slot] = -1;
    slot_transfer_edge[slot] = -1;
    slot_stamp_edge[slot] = -1;
    return slot;
  endfunction

  function automatic int slot_bank(int slot);
    if (slot_eval[slot] < 0)
      return -1;
    return int'(field(slot_eval[slot], F_BANK));
  endfunction

  // groups of at most one evaluation per machine in use, split where the bank changes
  function automatic void build_groups();
    int limit;
    int bank;
    limit = distinct_machines;
    if (limit > MACHINES)
      limit = MACHINES;
    if (limit < 1)
      limit = 1;
    group_count = 0;
    bank = -1;
    foreach (plan[position]) begin
      int slot_bank_value;
      slot_bank_value = slot_bank(plan[position]);
      if (slot_bank_value < 0)
        slot_bank_value = (bank < 0) ? 0 : bank;
      if (group_count == 0 || group_length[group_count - 1] == limit || slot_bank_value != bank) begin
        group_start[group_count] = position;
        group_length[group_count] = 0;
        group_bank[group_count] = slot_bank_value;
        group_count++;
        bank = slot_bank_value;
      end
      group_length[group_count - 1]++;
    end
  endfunction

  // Icarus fails on size() of a queue local to an automatic function, so the
  // queues that reorder a group are held here.
  int group_pool  [$];
  int group_order [$];

  // random order inside each group, keeping each machine's own order
  function automatic void shuffle_groups();
    for (int g = 0; g < group_count; g++) begin
      group_pool.delete();
      group_order.delete();
      for (int k = 0; k < group_length[g]; k++)
        group_pool.push_back(plan[group_start[g] + k]);
      while (group_pool.size() > 0) begin
        int pick;
        int machine;
        pick = random_below(group_pool.size());
        machine = slot_index[group_pool[pick]];
        for (int k = 0; k < group_pool.size(); k++)
          if (slot_index[group_pool[k]] == machine) begin
            pick = k;
            break;
          end
        group_order.push_back(group_pool[pick]);
        group_pool.delete(pick);
      end
      for (int k = 0; k < group_length[g]; k++)
        plan[group_start[g] + k] = group_order[k];
    end
  endfunction

  // the same index at the end of one group and the start of the next
  function automatic void force_repeats();
    for (int g = 0; g + 1 < group_count; g += 2) begin
      int last;
      int first;
      int machine;
      int found;
      last = group_start[g] + group_length[g] - 1;
      first = group_start[g + 1];
      machine = slot_index[plan[last]];
      found = -1;
      for (int k = 0; k < group_length[g + 1]; k++)
        if (slot_index[plan[first + k]] == machine) begin
          found = first + k;
          break;
        end
      if (found < 0)
        continue;
      for (int k = found; k > first; k--) begin
        int moved;
        moved = plan[k - 1];
        if (slot_index[moved] == machine)
          break;
        plan[k - 1] = plan[k];
        plan[k] = moved;
      end
    end
  endfunction

  // every group in the machine order of the first, so no record is still busy
  function automatic void follow_first_order();
    for (int g = 1; g < group_count; g++) begin
      group_order.delete();
      for (int k = 0; k < group_length[0]; k++)
        for (int j = 0; j < group_length[g]; j++)
          if (slot_index[plan[group_start[g] + j]] == slot_index[plan[group_start[0] + k]])
            group_order.push_back(plan[group_start[g] + j]);
      if (group_order.size() == group_length[g])
        for (int j = 0; j < group_length[g]; j++)
          plan[group_start[g] + j] = group_order[j];
    end
  endfunction

  task automatic build_plan();
    plan.delete();
    slot_total = 0;
    for (int e = 0; e < eval_count; e++)
      if (machine_used[field(e, F_MACHINE)])
        plan.push_back(new_slot(e, int'(field(e, F_MACHINE))));
    build_groups();
    if (measure_figures)
      follow_first_order();
    if (shuffle_order) begin
      shuffle_groups();
      force_repeats();
    end
    if (torque_at_admission)
      foreach (plan[position])
        slot_garbage[plan[position]] = (random_below(2) == 1);
  endtask

  // ==========================================================================
  // Clocks and counters
  // ==========================================================================

  longint edge_count = 0;
  longint ctrl_edge_count = 0;

  initial begin : core_clock
    #0.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin : control_clock
    #0.61;
    forever #(ctrl_period / 2.0) ctrl_clk = ~ctrl_clk;
  end

  always @(posedge core_clk)
    edge_count <= edge_count + 1;

  always @(posedge ctrl_clk)
    ctrl_edge_count <= ctrl_edge_count + 1;

  task automatic wait_edge(longint target);
    while (edge_count < target)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  int          stamp_queue [$];
  int          shaft_queue [$];
  int          probe_queue [$];
  int          stamp_beat_next = 0;
  int          probe_beat_next = 0;
  int          machine_inflight [0:MACHINES-1];
  longint      machine_done_edge [0:MACHINES-1];
  int          machine_last_done [0:MACHINES-1];
  int          machine_last_sent [0:MACHINES-1];
  logic [31:0] torque_model [0:MACHINES-1];

  int          good_transfers = 0;
  int          bad_transfers = 0;
  int          strobes = 0;
  int          stamps_seen = 0;
  int          completed = 0;
  longint      last_good_transfer = -1;
  longint      last_any_transfer = -1;
  longint      last_strobe = -1;
  int          active_bank_model = 0;
  bit          probe_model = 1'b0;
  bit          stamp_ready_steady = 1'b1;

  int          turnaround_worst = 0;
  int          turnaround_count = 0;
  int          spacing_worst = 0;
  int          spacing_best = 1000000;
  int          step_admissions [0:MAX_GROUPS-1];
  int          step_index = -1;
  bit          step_full [0:MAX_GROUPS-1];

  longint      last_step_transfer = -1;
  int          last_transfer_step = -1;
  int          strobe_group = -1;
  longint      group_strobe_edge [0:MAX_GROUPS-1];
  bit          swap_by_streamer = 1'b0;
  bit          bank_stream_pending = 1'b0;
  int          first_change_group = -1;
  bit          collide_active = 1'b0;
  bit          inflight_read_done = 1'b0;
  bit          sweep_done = 1'b0;
  bit          sweep_first_done = 1'b0;
  int          collide_busy_writes = 0;
  int          collide_reads = 0;
  bit          stamp_random_active = 1'b0;

  bit          core_reset_acted = 1'b0;
  bit          ctrl_reset_acted = 1'b0;
  int          core_low_edges = 0;
  int          ctrl_low_edges = 0;

  function automatic void clear_scoreboard();
    stamp_queue.delete();
    shaft_queue.delete();
    probe_queue.delete();
    stamp_beat_next = 0;
    probe_beat_next = 0;
    foreach (machine_inflight[m]) begin
      machine_inflight[m] = 0;
      machine_done_edge[m] = -1000;
      torque_model[m] = 32'd0;
    end
    good_transfers = 0;
    bad_transfers = 0;
    strobes = 0;
    last_good_transfer = -1;
    last_any_transfer = -1;
    last_strobe = -1;
    active_bank_model = 0;
    probe_model = 1'b0;
  endfunction

  function automatic void check_complete(int slot);
    int machine;
    if (slot_complete[slot])
      return;
    if (!slot_stamped[slot] || !slot_shafted[slot])
      return;
    if (slot_probe[slot] && !slot_probed[slot])
      return;
    slot_complete[slot] = 1'b1;
    machine = slot_index[slot];
    machine_inflight[machine]--;
    machine_done_edge[machine] = edge_count;
    machine_last_done[machine] = slot_eval[slot];
    completed++;
  endfunction

  // ==========================================================================
  // Core-side monitors
  // ==========================================================================

  logic        stamp_stalled = 1'b0;
  logic        volt_transfer_previous = 1'b0;
  logic [3:0]  volt_machine_previous = 4'd0;
  bit          ready_fell = 1'b1;
  longint      core_release_edge = 0;
  logic [3:0]  stamp_held_machine;
  logic [1:0]  stamp_held_beat;
  logic [95:0] stamp_held_data;

  function automatic void check_stamp();
    int slot;
    int evaluation;
    logic [95:0] expected;
    if (stamp_stalled) begin
      if (!sol_stamp_valid)
        fail("sol_stamp_valid dropped while sol_stamp_ready was low");
      else if (sol_stamp_machine != stamp_held_machine || sol_stamp_beat != stamp_held_beat
               || sol_stamp_data != stamp_held_data)
        fail("stamp beat changed while sol_stamp_ready was low");
    end
    if (sol_stamp_valid && sol_stamp_ready) begin
      stamps_seen++;
      if (stamp_queue.size() == 0) begin
        fail($sformatf("unexpected stamp beat: machine %0d beat %0d", sol_stamp_machine, sol_stamp_beat));
      end
      else begin
        slot = stamp_queue[0];
        evaluation = slot_eval[slot];
        case (stamp_beat_next)
          0:       expected = {field(evaluation, F_G33), field(evaluation, F_G22), field(evaluation, F_G11)};
          1:       expected = {field(evaluation, F_G23), field(evaluation, F_G13), field(evaluation, F_G12)};
          default: expected = {field(evaluation, F_IHC), field(evaluation, F_IHB), field(evaluation, F_IHA)};
        endcase
        if (sol_stamp_machine != 4'(slot_index[slot]) || sol_stamp_beat != 2'(stamp_beat_next))
          fail($sformatf("stamp order: got machine %0d beat %0d, expected machine %0d beat %0d (evaluation %0d)",
                         sol_stamp_machine, sol_stamp_beat, slot_index[slot], stamp_beat_next, evaluation));
        else if (sol_stamp_data != expected)
          fail($sformatf("stamp data: evaluation %0d machine %0d beat %0d got %h expected %h",
                         evaluation, slot_index[slot], stamp_beat_next, sol_stamp_data, expected));
        if (stamp_beat_next == 2) begin
          int turnaround;
          turnaround = int'(edge_count - slot_valid_edge[slot]);
          if (slot_timed[slot] && stamp_ready_steady) begin
            turnaround_count++;
            if (turnaround > turnaround_worst)
              turnaround_worst = turnaround;
            if (turnaround > TURNAROUND_LIMIT)
              fail($sformatf("turnaround of evaluation %0d (machine %0d) is %0d cycles, limit %0d",
                             evaluation, slot_index[slot], turnaround, TURNAROUND_LIMIT));
          end
          void'(stamp_queue.pop_front());
          stamp_beat_next = 0;
          slot_stamped[slot] = 1'b1;
          slot_stamp_edge[slot] = edge_count;
          check_complete(slot);
        end
        else begin
          stamp_beat_next++;
        end
      end
    end
    stamp_stalled = sol_stamp_valid && !sol_stamp_ready;
    stamp_held_machine = sol_stamp_machine;
    stamp_held_beat = sol_stamp_beat;
    stamp_held_data = sol_stamp_data;
  endfunction

  function automatic void check_shaft();
    int slot;
    int evaluation;
    if (!shaft_state_valid)
      return;
    if (shaft_queue.size() == 0) begin
      fail($sformatf("unexpected shaft state: machine %0d", shaft_state_machine));
      return;
    end
    slot = shaft_queue.pop_front();
    evaluation = slot_eval[slot];
    if (shaft_state_machine != 4'(slot_index[slot]))
      fail($sformatf("shaft state order: got machine %0d, expected %0d (evaluation %0d)",
                     shaft_state_machine, slot_index[slot], evaluation));
    else if (shaft_speed != field(evaluation, F_SPEED) || shaft_angle != field(evaluation, F_ANGLE))
      fail($sformatf("shaft state: evaluation %0d machine %0d speed %h angle %h, expected %h %h",
                     evaluation, slot_index[slot], shaft_speed, shaft_angle,
                     field(evaluation, F_SPEED), field(evaluation, F_ANGLE)));
    slot_shafted[slot] = 1'b1;
    check_complete(slot);
  endfunction

  function automatic void check_probe();
    int slot;
    int evaluation;
    if (probe_beat_next == 1) begin
      probe_beat_next = 0;
      slot = probe_queue.pop_front();
      evaluation = slot_eval[slot];
      if (!probe_valid)
        fail($sformatf("probe beat 1 of evaluation %0d not on the cycle after beat 0", evaluation));
      else if (probe_data != {field(evaluation, F_T), field(evaluation, F_IC)})
        fail($sformatf("probe beat 1: evaluation %0d got %h expected %h", evaluation, probe_data,
                       {field(evaluation, F_T), field(evaluation, F_IC)}));
      slot_probed[slot] = 1'b1;
      check_complete(slot);
      return;
    end
    if (!probe_valid)
      return;
    if (probe_queue.size() == 0) begin
      fail($sformatf("unexpected probe beat %h", probe_data));
      return;
    end
    slot = probe_queue[0];
    evaluation = slot_eval[slot];
    if (probe_data != {field(evaluation, F_IB), field(evaluation, F_IA)})
      fail($sformatf("probe beat 0: evaluation %0d got %h expected %h", evaluation, probe_data,
                     {field(evaluation, F_IB), field(evaluation, F_IA)}));
    probe_beat_next = 1;
  endfunction

  // The latency allows two synchronizer flops and the output register.
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_low_edges = core_low_edges + 1;
    else
      core_low_edges = 0;

    if (core_low_edges >= RESET_LATENCY) begin
      core_reset_acted = 1'b1;
      if (sol_volt_ready)
        fail("sol_volt_ready high in core reset");
      if (sol_stamp_valid)
        fail("sol_stamp_valid high in core reset");
      if (shaft_state_valid)
        fail("shaft_state_valid high in core reset");
      if (probe_valid)
        fail("probe_valid high in core reset");
      if (core_low_edges > RESET_LATENCY && probe_data != 64'd0)
        fail($sformatf("probe_data %h not cleared by the core reset", probe_data));
      if (core_low_edges == RESET_LATENCY)
        clear_scoreboard();
      stamp_stalled = 1'b0;
    end
    else if (core_reset_acted) begin
      // ready is low in the cycle after a transfer
      if (volt_transfer_previous && sol_volt_ready && core_low_edges == 0)
        fail($sformatf("sol_volt_ready high in the cycle after a voltage transfer (machine %0d)", volt_machine_previous));
      if (!sol_volt_ready)
        ready_fell = 1'b1;
      if (sol_volt_valid && sol_volt_ready)
        ready_fell = 1'b0;
      volt_transfer_previous = sol_volt_valid && sol_volt_ready && core_low_edges == 0;
      volt_machine_previous = sol_volt_machine;
      if (core_low_edges > 0)
        stamp_stalled = 1'b0;
      check_stamp();
      check_shaft();
      check_probe();
    end
  end

  // ==========================================================================
  // Control-side monitors
  // ==========================================================================

  logic ctrl_ack_previous = 1'b0;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n || !core_rst_n)
      ctrl_low_edges = ctrl_low_edges + 1;
    else
      ctrl_low_edges = 0;

    if (ctrl_low_edges >= RESET_LATENCY) begin
      ctrl_reset_acted = 1'b1;
      if (ctrl_ack)
        fail("ctrl_ack high while a reset is active");
    end
    else if (ctrl_reset_acted) begin
      if (ctrl_ack && !ctrl_ack_previous && !ctrl_req)
        fail($sformatf("ctrl_ack rose without ctrl_req (address %h)", ctrl_addr));
    end
    ctrl_ack_previous = ctrl_ack;
  end

  // ==========================================================================
  // Control port host
  // ==========================================================================

  localparam int OP_READ       = 0;
  localparam int OP_WRITE      = 1;
  localparam int OP_READ_WORD  = 2;
  localparam int OP_WRITE_WORD = 3;

  int          ticket_next = 0;
  int          ticket_serving = 0;
  realtime     ctrl_free_time = -1.0;
  realtime     ctrl_handshake_ns = 0.0;
  int          ctrl_accesses = 0;
  event        ctrl_raised;

  bit          host_request = 1'b0;
  bit          host_finished = 1'b0;
  int          host_operation = OP_READ;
  logic [11:0] host_address = 12'd0;
  logic [63:0] host_data = 64'd0;
  logic [63:0] host_result = 64'd0;

  // One request is one transfer, or two for a 64-bit word; the halves of a
  // word are never split by another request.
  initial begin : control_host
    int waited;
    int halves;
    bit write;
    forever begin
      wait (host_request);
      host_request = 1'b0;
      halves = (host_operation >= OP_READ_WORD) ? 2 : 1;
      write = (host_operation == OP_WRITE || host_operation == OP_WRITE_WORD);
      for (int half = 0; half < halves; half++) begin
        if ($realtime != ctrl_free_time)
          @(posedge ctrl_clk);
        ctrl_req_drive <= 1'b1;
        ctrl_write_drive <= write;
        ctrl_addr_drive <= host_address | 12'(half);
        ctrl_wdata_drive <= (half == 0) ? host_data[31:0] : host_data[63:32];
        -> ctrl_raised;

        waited = 0;
        do begin
          @(posedge ctrl_clk);
          waited++;
        end while (!ctrl_ack && waited < CTRL_TIMEOUT);
        if (!ctrl_ack)
          fail($sformatf("no ctrl_ack for %s of address %h", write ? "write" : "read", host_address | 12'(half)));
        if (half == 0)
          host_result[31:0] = ctrl_rdata;
        else
          host_result[63:32] = ctrl_rdata;
        ctrl_req_drive <= 1'b0;

        waited = 0;
        do begin
          @(posedge ctrl_clk);
          waited++;
        end while (ctrl_ack && waited < CTRL_TIMEOUT);
        if (ctrl_ack)
          fail($sformatf("ctrl_ack stays high after the request of address %h", host_address | 12'(half)));
        ctrl_free_time = $realtime;
        ctrl_accesses++;
      end
      host_finished = 1'b1;
    end
  end

  task automatic host_call(input int operation, input logic [11:0] address, input logic [63:0] data,
                           output logic [63:0] result);
    int ticket;
    ticket = ticket_next;
    ticket_next++;
    while (ticket_serving != ticket)
      @(posedge ctrl_clk);
    host_operation = operation;
    host_address = address;
    host_data = data;
    host_finished = 1'b0;
    host_request = 1'b1;
    wait (host_finished);
    result = host_result;
    ticket_serving++;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic [63:0] result;
    host_call(OP_READ, address, 64'd0, result);
    value = result[31:0];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [63:0] result;
    host_call(OP_WRITE, address, {32'd0, value}, result);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic word_write(input logic [11:0] base, input logic [63:0] value);
    logic [63:0] result;
    host_call(OP_WRITE_WORD, base, value, result);
  endtask

  task automatic word_read(input logic [11:0] base, output logic [63:0] value);
    host_call(OP_READ_WORD, base, 64'd0, value);
  endtask

  function automatic logic [11:0] state_address(int word);
    return 12'h200 | 12'(word << 1);
  endfunction

  function automatic logic [11:0] bank_address(int lane, int word);
    return 12'h800 | 12'(lane << 9) | 12'(word << 1);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic initial_reset();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    #(reset_length);
    #0.137;
    ctrl_rst_n = 1'b1;
    #0.411;
    core_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // asynchronous assertion and release, away from both clock edges
  task automatic pulse_reset(input bit core, input bit control, input realtime skew);
    if (core)
      core_rst_n = 1'b0;
    if (control)
      ctrl_rst_n = 1'b0;
    #(reset_length);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_edge = edge_count;
    end
    if (skew > 0.0)
      #(skew);
    if (control)
      ctrl_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Setup through the control port
  // ==========================================================================

  task automatic wait_status(input int active, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while ((status[0] != 1'(active) || status[1] || !status[2]) && tries < 200);
    if (status[0] != 1'(active) || status[1] || !status[2])
      fail($sformatf("%s: STATUS %h, expected active bank %0d, no swap pending, shadow free", what,
                     status, active));
  endtask

  task automatic strobe_now();
    @(posedge core_clk);
    sol_step_drive <= 1'b1;
    @(posedge core_clk);
    sol_step_drive <= 1'b0;
    strobes++;
    last_strobe = edge_count;
  endtask

  // swap while idle
  task automatic swap_idle();
    logic [31:0] value;
    reg_write(REG_SWAP, 32'd1);
    reg_read(REG_SWAP, value);
    if (!value[0])
      fail($sformatf("SWAP read %h after a swap request, expected pending", value));
    reg_read(REG_STATUS, value);
    if (!value[1] || value[0] != 1'(active_bank_model))
      fail($sformatf("STATUS %h after a swap request, expected pending with active bank %0d", value,
                     active_bank_model));
    strobe_now();
    active_bank_model ^= 1;
    wait_status(active_bank_model, "swap taken at the strobe");
  endtask

  task automatic load_sine();
    for (int k = 0; k < 256; k++)
      reg_write(12'h100 | 12'(k), sine_table[k]);
  endtask

  task automatic load_records();
    for (int m = 0; m < MACHINES; m++)
      if (machine_used[m])
        for (int w = 0; w < 16; w++)
          word_write(state_address(16 * m + w), state_initial[16 * m + w]);
  endtask

  // the shadow bank is physical bank (~active)
  task automatic load_shadow(input int bank);
    if (bank == active_bank_model)
      fail("bench: loading the active bank");
    for (int m = 0; m < MACHINES; m++)
      if (machine_used[m])
        for (int lane = 0; lane < LANES; lane++)
          for (int w = 0; w < REGION_WORDS; w++)
            word_write(bank_address(lane, REGION_WORDS * m + w), bank_word(bank, lane, REGION_WORDS * m + w));
  endtask

  task automatic check_shadow_sample(input int bank, input string what);
    logic [63:0] value;
    for (int m = 0; m < MACHINES; m++)
      if (machine_used[m]) begin
        int lane;
        int w;
        lane = random_below(LANES);
        w = REGION_WORDS * m + random_below(REGION_WORDS);
        word_read(bank_address(lane, w), value);
        if (value != bank_word(bank, lane, w))
          fail($sformatf("%s: shadow lane %0d word %0d read %h, expected bank %0d word %h", what, lane, w,
                         value, bank, bank_word(bank, lane, w)));
      end
  endtask

  task automatic check_records_sample(input string what);
    logic [63:0] value;
    for (int m = 0; m < MACHINES; m++)
      if (machine_used[m]) begin
        int w;
        w = 16 * m + 11 + random_below(5);
        word_read(state_address(w), value);
        if (value != state_initial[w])
          fail($sformatf("%s: state word %0d read %h, expected %h", what, w, value, state_initial[w]));
      end
  endtask

  // banks: load what the case uses and end with the first group's bank active
  task automatic load_case(input bit defer_second);
    logic [31:0] value;
    int first_bank;
    load_sine();
    load_records();
    first_bank = group_bank[0];
    if (bank_used[1] && active_bank_model == 0) begin
      load_shadow(1);
      check_shadow_sample(1, "bank 1 after loading");
    end
    if (bank_used[0] && !(defer_second && first_bank == 1)) begin
      if (active_bank_model == 0)
        swap_idle();
      load_shadow(0);
      check_shadow_sample(0, "bank 0 after loading");
    end
    if (active_bank_model != first_bank)
      swap_idle();
    for (int k = 0; k < 8; k++) begin
      int word;
      word = random_below(256);
      reg_read(12'h100 | 12'(word), value);
      if (value != sine_table[word])
        fail($sformatf("sine word %0d read %h, expected %h", word, value, sine_table[word]));
    end
    check_records_sample("records after loading");
  endtask

  task automatic set_probe(input bit enable);
    logic [31:0] value;
    reg_write(REG_CONTROL, {31'd0, enable});
    reg_read(REG_CONTROL, value);
    if (value[0] != enable)
      fail($sformatf("CONTROL read %h after writing probe enable %0d", value, enable));
    probe_model = enable;
    wait_cycles(8);
  endtask

  // ==========================================================================
  // Solver driver
  // ==========================================================================

  bit     traffic_go = 1'b0;
  int     traffic_request = MODE_STEPPED;
  int     held_slot = -1;
  bit     traffic_stop = 1'b0;
  bit     traffic_running = 1'b0;
  bit     swap_ready [0:MAX_GROUPS-1];
  int     traffic_groups_done = 0;
  int     held_after = -1;
  event   transfer_event;
  int     transfer_slot = -1;
  int     torques_in_transfer = 0;

  task automatic drive_torque(input int index, input logic [31:0] value);
    shaft_torque_valid_drive <= 1'b1;
    shaft_torque_machine_drive <= 4'(index);
    shaft_torque_drive <= value;
    @(posedge core_clk);
    shaft_torque_valid_drive <= 1'b0;
  endtask

  function automatic void note_transfer(int slot);
    int machine;
    longint now;
    now = edge_count;
    machine = slot_index[slot];
    slot_transfer_edge[slot] = now;
    slot_transferred[slot] = 1'b1;
    last_any_transfer = now;
    if (step_index >= 0 && step_index < MAX_GROUPS)
      step_admissions[step_index]++;
    if (machine < MACHINES) begin
      if (last_good_transfer >= 0) begin
        int spacing;
        spacing = int'(now - last_good_transfer);
        if (spacing < SPACING)
          fail($sformatf("voltages accepted %0d cycles after the previous transfer, minimum %0d", spacing, SPACING));
        if (spacing < spacing_best)
          spacing_best = spacing;
      end

      // the admission spacing inside one full step
      if (measure_figures && last_transfer_step == step_index && step_index >= 0 && step_full[step_index]) begin
        if (int'(now - last_step_transfer) > spacing_worst && !slot_held[slot])
          spacing_worst = int'(now - last_step_transfer);
      end
      last_step_transfer = now;
      last_transfer_step = step_index;

      last_good_transfer = now;
      good_transfers++;
      machine_inflight[machine]++;
      machine_last_sent[machine] = slot_eval[slot];
      slot_probe[slot] = probe_model;
      stamp_queue.push_back(slot);
      shaft_queue.push_back(slot);
      if (probe_model)
        probe_queue.push_back(slot);
    end
    else begin
      bad_transfers++;
      slot_complete[slot] = 1'b1;
    end
    transfer_slot = slot;
    -> transfer_event;
  endfunction

  // valid is first sampled at edge target; called at a clock edge
  task automatic present_slot(input int slot, input longint target, input bit back_to_back);
    int machine;
    int evaluation;
    int waited;
    bit first;
    bit drop_torque;
    bit torque_with_voltages;
    machine = slot_index[slot];
    evaluation = slot_eval[slot];
    drop_torque = 1'b0;
    torque_with_voltages = 1'b0;

    // a record still busy makes this a held presentation, which is not timed
    slot_timed[slot] = measure_figures || (traffic_mode != MODE_BURST);
    if (machine < MACHINES && (machine_inflight[machine] > 0 || edge_count - machine_done_edge[machine] < 40)) begin
      slot_timed[slot] = 1'b0;
      held_after = slot;
    end
    else if (held_after >= 0) begin
      slot_timed[slot] = 1'b0;
      held_after = -1;
    end
    if (back_to_back || stamp_random)
      slot_timed[slot] = 1'b0;

    // A held machine is admitted before ready rises again, so the torque of the
    // next evaluation of the same machine waits for ready.
    slot_held[slot] = (machine < MACHINES && machine_inflight[machine] > 0);
    if (slot_held[slot] && evaluation >= 0 && torque_model[machine] != field(evaluation, F_TLOAD)) begin
      int waited_ready;
      waited_ready = 0;
      back_to_back = 1'b0;
      sol_volt_valid_drive <= 1'b0;
      @(posedge core_clk);
      while ((!sol_volt_ready || !ready_fell) && waited_ready < READY_TIMEOUT && !traffic_stop) begin
        @(posedge core_clk);
        waited_ready++;
      end
      wait_cycles(6);
      if (target < edge_count + 6)
        target = edge_count + 6;
    end

    // load torque ahead of admission
    if (evaluation >= 0 && torque_model[machine] != field(evaluation, F_TLOAD)) begin
      if (back_to_back) begin
        shaft_torque_valid_drive <= 1'b1;
        shaft_torque_machine_drive <= 4'(machine);
        shaft_torque_drive <= field(evaluation, F_TLOAD);
        drop_torque = 1'b1;
      end
      else if (torque_in_transfer && !slot_held[slot] && random_below(2) == 1) begin
        torque_with_voltages = 1'b1;
      end
      else begin
        wait_edge(target - 5);
        drive_torque(machine, field(evaluation, F_TLOAD));
      end
      torque_model[machine] = field(evaluation, F_TLOAD);
    end

    // an index of MACHINES or more must not reach this machine's torque
    if (slot_alias[slot] && !back_to_back && machine < MACHINES) begin
      wait_edge(target - 3);
      drive_torque(machine + MACHINES, 32'h4480_0000);
    end

    wait_edge(target - 1);
    sol_volt_valid_drive <= 1'b1;
    sol_volt_machine_drive <= 4'(machine);
    if (evaluation >= 0)
      sol_volt_data_drive <= {field(evaluation, F_VC), field(evaluation, F_VB), field(evaluation, F_VA)};
    else
      sol_volt_data_drive <= {random_next(), random_next(), random_next()};

    // a torque update held until the voltage transfer applies to this evaluation
    if (torque_with_voltages) begin
      shaft_torque_valid_drive <= 1'b1;
      shaft_torque_machine_drive <= 4'(machine);
      shaft_torque_drive <= field(evaluation, F_TLOAD);
    end

    waited = 0;
    first = 1'b1;
    do begin
      @(posedge core_clk);
      if (drop_torque) begin
        shaft_torque_valid_drive <= 1'b0;
        drop_torque = 1'b0;
      end
      if (first)
        slot_valid_edge[slot] = edge_count;
      first = 1'b0;
      waited++;
      if (traffic_stop) begin
        sol_volt_valid_drive <= 1'b0;
        if (torque_with_voltages)
          shaft_torque_valid_drive <= 1'b0;
        return;
      end
    end while (!sol_volt_ready && waited < READY_TIMEOUT);
    if (torque_with_voltages)
      shaft_torque_valid_drive <= 1'b0;
    if (!sol_volt_ready) begin
      fail($sformatf("voltages of machine %0d never accepted", machine));
      traffic_stop = 1'b1;
      sol_volt_valid_drive <= 1'b0;
      return;
    end
    note_transfer(slot);
    if (torque_with_voltages)
      torques_in_transfer++;

    // a torque update in the admission cycle applies to the next evaluation
    if (slot_garbage[slot] && machine < MACHINES && !back_to_back && !slot_held[slot]) begin
      shaft_torque_valid_drive <= 1'b1;
      shaft_torque_machine_drive <= 4'(machine);
      shaft_torque_drive <= 32'hC2C8_0000;
      torque_model[machine] = 32'hC2C8_0000;
      sol_volt_valid_drive <= 1'b0;
      @(posedge core_clk);
      shaft_torque_valid_drive <= 1'b0;
    end
  endtask

  task automatic pulse_step(input longint target);
    wait_edge(target - 1);
    sol_step_drive <= 1'b1;
    @(posedge core_clk);
    sol_step_drive <= 1'b0;
    strobes++;
    last_strobe = edge_count;
  endtask

  // a swap request after the previous strobe, taken at the next one

  // groups aligned to strobes, or packed, or back to back
  task automatic run_traffic(input int mode);
    longint target;
    traffic_running = 1'b1;
    traffic_stop = 1'b0;
    held_after = -1;
    @(posedge core_clk);
    for (int g = 0; g < group_count && !traffic_stop; g++) begin
      int length;
      bit change;
      longint strobe_edge;
      change = (g > 0 && group_bank[g] != group_bank[g - 1]);

      // the strobe before a bank change falls about 51 cycles into the last machine
      strobe_edge = edge_count + 3;
      if (mode == MODE_STEPPED && last_strobe >= 0 && strobe_edge < last_strobe + STEP_CYCLES)
        strobe_edge = last_strobe + STEP_CYCLES;
      if (last_any_transfer >= 0 && strobe_edge < last_any_transfer + 3)
        strobe_edge = last_any_transfer + 3;
      if ((mode == MODE_STEPPED || change) && last_any_transfer >= 0
          && strobe_edge < last_any_transfer + STEP_CYCLES - ALIGN_LAST)
        strobe_edge = last_any_transfer + STEP_CYCLES - ALIGN_LAST;
      if (mode == MODE_STEPPED || g == 0 || change || last_strobe < 0 || edge_count + 3 >= last_strobe + STEP_CYCLES) begin
        if (mode == MODE_BURST)
          sol_volt_valid_drive <= 1'b0;
        pulse_step(strobe_edge);
        if (change)
          active_bank_model ^= 1;
        step_index = g;
        step_admissions[g] = 0;
        step_full[g] = (group_length[g] == distinct_machines);
        group_strobe_edge[g] = last_strobe;
        strobe_group = g;
        if (g + 1 < group_count && group_bank[g + 1] != group_bank[g] && !swap_by_streamer)
          fork
            request_swap(g + 1);
          join_none
      end
      else
        group_strobe_edge[g] = -1;

      length = group_length[g];
      for (int k = 0; k < length && !traffic_stop; k++) begin
        int slot;
        slot = plan[group_start[g] + k];

        // the swap for the next group is requested before this group's last machine
        if (k == length - 1 && g + 1 < group_count && group_bank[g + 1] != group_bank[g]) begin
          int waited;
          waited = 0;
          while (!swap_ready[g + 1] && waited < 400000 && !traffic_stop) begin
            @(posedge core_clk);
            waited++;
          end
          if (!swap_ready[g + 1])
            fail($sformatf("bench: swap for group %0d never requested", g + 1));
        end

        if (mode == MODE_STEPPED)
          target = group_strobe_edge[g] + ALIGN_LAST - SPACING * (length - 1 - k);
        else
          target = edge_count + 6;
        if (last_any_transfer >= 0 && mode != MODE_BURST && target < last_any_transfer + SPACING)
          target = last_any_transfer + SPACING;
        if (mode == MODE_BURST && sol_volt_valid && k > 0)
          present_slot(slot, edge_count + 1, 1'b1);
        else begin
          if (target < edge_count + 6)
            target = edge_count + 6;
          present_slot(slot, target, 1'b0);
        end
        if (mode != MODE_BURST)
          sol_volt_valid_drive <= 1'b0;
      end
      traffic_groups_done = g + 1;
    end
    sol_volt_valid_drive <= 1'b0;
    @(posedge core_clk);
    traffic_running = 1'b0;
  endtask

  // ==========================================================================
  // Drain and final checks
  // ==========================================================================

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while ((stamp_queue.size() > 0 || shaft_queue.size() > 0 || probe_queue.size() > 0 || probe_beat_next != 0)
           && waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (stamp_queue.size() > 0 || shaft_queue.size() > 0 || probe_queue.size() > 0)
      fail($sformatf("%s: missing outputs, %0d stamps, %0d shaft states, %0d probe pairs outstanding", what,
                     stamp_queue.size(), shaft_queue.size(), probe_queue.size()));
    wait_cycles(200);
  endtask

  // records follow records.hex after each machine's last evaluation
  task automatic check_records(input string what);
    logic [63:0] value;
    logic [63:0] expected;
    int mismatches;
    mismatches = 0;
    for (int m = 0; m < MACHINES; m++) begin
      if (!machine_used[m])
        continue;
      for (int w = 0; w < 16; w++) begin
        word_read(state_address(16 * m + w), value);
        if (w <= 10 && machine_last_sent[m] >= 0)
          expected = record_after(machine_last_sent[m], w);
        else
          expected = state_initial[16 * m + w];
        if (value != expected) begin
          mismatches++;
          fail($sformatf("%s: machine %0d record word %0d read %h, expected %h", what, m, w, value, expected));
        end
      end
    end
    if (mismatches == 0)
      $display("%s: records of %0d machines match", what, distinct_machines);
  endtask

  task automatic check_final_state();
    bit whole;
    check_records("final records");

    // with every evaluation presented, records.hex must agree with state_final.hex
    whole = 1'b1;
    for (int e = 0; e < eval_count; e++)
      if (machine_last_sent[int'(field(e, F_MACHINE))] < e)
        whole = 1'b0;
    if (whole)
      for (int m = 0; m < MACHINES; m++)
        if (machine_used[m])
          for (int w = 0; w <= 10; w++)
            if (record_after(machine_last_sent[m], w) != state_final[16 * m + w])
              fail($sformatf("case files disagree: records.hex and state_final.hex, machine %0d word %0d", m, w));
  endtask

  task automatic check_counters(input string what);
    reg_expect(REG_BUSY, 32'd0, {what, ": BUSY"});
    reg_expect(REG_ADMITTED, 32'(good_transfers), {what, ": ADMITTED"});
    reg_expect(REG_DROPPED, 32'(bad_transfers), {what, ": DROPPED"});
    reg_expect(REG_STEPS, 32'(strobes), {what, ": STEPS"});
    reg_expect(REG_CONFIG, CONFIG_VALUE, {what, ": CONFIG"});
    reg_expect(REG_STATUS, {29'd0, 1'b1, 1'b0, 1'(active_bank_model)}, {what, ": STATUS"});
    reg_expect(REG_SWAP, 32'd0, {what, ": SWAP"});
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic print_figures();
    int per_step;
    per_step = 1000000;
    for (int g = 0; g < group_count; g++)
      if (step_full[g] && step_admissions[g] < per_step)
        per_step = step_admissions[g];
    if (per_step == 1000000)
      per_step = 0;
    $display("FIGURE machine_cycles %0d", spacing_worst);
    $display("FIGURE machines_per_step %0d", per_step);
    $display("FIGURE turnaround_cycles %0d", turnaround_worst);
    $display("throughput: %0d timed machines, worst turnaround %0d, spacing %0d to %0d cycles",
             turnaround_count, turnaround_worst, spacing_best, spacing_worst);
  endtask

  // ==========================================================================
  // Stamp back-pressure
  // ==========================================================================

  task automatic stamp_pressure();
    int hold;
    stamp_ready_steady = 1'b0;
    while (stamp_random_active) begin
      @(posedge core_clk);
      if (random_below(16) == 0) begin
        hold = 1 + random_below(random_below(4) == 0 ? 300 : 12);
        sol_stamp_ready_drive <= 1'b0;
        repeat (hold) @(posedge core_clk);
        sol_stamp_ready_drive <= 1'b1;
      end
      else
        sol_stamp_ready_drive <= (random_below(4) != 0);
    end
    sol_stamp_ready_drive <= 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      core_period = 1.111;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ 32'h5bd1_e995;
    if (random_state == 0)
      random_state = 32'h1234_5678;

    case (test_name)
      "workload":      begin case_name = "workload";  traffic_mode = MODE_STEPPED; probe_wanted = 1'b1; measure_figures = 1'b1; end
      "random_order":  begin case_name = "workload";  traffic_mode = MODE_STEPPED; shuffle_order = 1'b1; torque_at_admission = 1'b1; torque_in_transfer = 1'b1; end
      "backpressure":  begin case_name = "workload";  traffic_mode = MODE_PACKED;  probe_wanted = 1'b1; stamp_random = 1'b1; machine_limit = 4; end
      "back_to_back":  begin case_name = "workload";  traffic_mode = MODE_BURST;   machine_limit = 4; end
      "swap":          begin case_name = "swap";      traffic_mode = MODE_STEPPED; probe_wanted = 1'b1; end
      "ctrl_collide":  begin case_name = "repeat";    traffic_mode = MODE_STEPPED; end
      "reset_core":    begin case_name = "repeat";    traffic_mode = MODE_PACKED;  probe_wanted = 1'b1; ctrl_period_run = 10.0; end
      "reset_ctrl":    begin case_name = "special";   traffic_mode = MODE_PACKED;  probe_wanted = 1'b1; ctrl_period_run = 10.0; end
      "reset_both":    begin case_name = "highspeed"; traffic_mode = MODE_PACKED;  ctrl_period_run = 10.0; end
      "highspeed":     begin case_name = "highspeed"; traffic_mode = MODE_PACKED;  probe_wanted = 1'b1; end
      "bad_index":     begin case_name = "repeat";    traffic_mode = MODE_PACKED; end
      "special":       begin case_name = "special";   traffic_mode = MODE_PACKED;  probe_wanted = 1'b1; ctrl_period = 10.0; end
      "busy_hold":     begin case_name = "workload";  traffic_mode = MODE_PACKED; end
      "swap_read":     begin case_name = "swap";      traffic_mode = MODE_STEPPED; machine_limit = 1; ctrl_period_run = 10.0; end
      "swap_write":    begin case_name = "swap";      traffic_mode = MODE_STEPPED; machine_limit = 1; ctrl_period_run = 10.0; end
      "reset_edge":    begin case_name = "highspeed"; traffic_mode = MODE_PACKED;  ctrl_period_run = 10.0; end
      default:         fail({"unknown test ", test_name});
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("then=%s", next_case));
    void'($value$plusargs("ctrl_ns=%f", ctrl_period));
    void'($value$plusargs("machines=%d", machine_limit));

    // the specification's 8 ctrl_clk periods, and never under 72 core periods
    reset_length = 8.0 * (ctrl_period_run > ctrl_period ? ctrl_period_run : ctrl_period);
    if (reset_length < 72.0 * core_period)
      reset_length = 72.0 * core_period;
    $display("test %0s seed %0d case %s: core_clk %0.3f ns, ctrl_clk %0.3f ns loading, %0.3f ns after, reset %0.3f ns",
             test_name, seed, case_name, core_period, ctrl_period, ctrl_period_run > 0.0 ? ctrl_period_run : ctrl_period,
             reset_length);
  endtask

  task automatic start_run();
    foreach (machine_last_sent[m]) begin
      machine_last_sent[m] = -1;
      machine_last_done[m] = -1;
    end
    foreach (swap_ready[g])
      swap_ready[g] = 1'b0;
    read_case();
    build_plan();
    initial_reset();
    clear_scoreboard();

    // first access after reset, with the handshake length
    begin
      realtime start;
      logic [31:0] value;
      start = $realtime;
      reg_read(REG_CONFIG, value);
      ctrl_handshake_ns = $realtime - start;
      $display("control handshake: %0.1f ns", ctrl_handshake_ns);
      if (value != CONFIG_VALUE)
        fail($sformatf("CONFIG read %h, expected %h", value, CONFIG_VALUE));
    end
    reg_expect(REG_STATUS, 32'h4, "STATUS after reset");
    reg_expect(REG_BUSY, 32'd0, "BUSY after reset");
  endtask

  task automatic finish_run();
    if (errors == 0 && !core_reset_acted)
      fail("core reset never acted");
    $display("summary: %0d evaluations presented, %0d good and %0d dropped transfers, %0d stamp beats, %0d control accesses, %0d errors",
             slot_total, good_transfers, bad_transfers, stamps_seen, ctrl_accesses, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Swap: the strobe falls in pass 2 of the last machine before it
  // --------------------------------------------------------------------------

  task automatic swap_streamer();
    for (int g = 1; g < group_count; g++) begin
      logic [31:0] value;
      if (group_bank[g] == group_bank[g - 1])
        continue;
      wait (strobe_group >= g - 1);

      // the shadow is written while the lanes read the active bank
      if (g == first_change_group && bank_stream_pending)
        load_shadow(group_bank[g]);
      check_shadow_sample(group_bank[g], "shadow before the swap");
      if (strobe_group != g - 1)
        fail("bench: shadow streaming overran the step");
      request_swap(g);

      // a bank access after the strobe waits for the retiring bank and reaches it
      wait (strobe_group >= g);
      check_shadow_sample(group_bank[g - 1], "shadow after the swap");
      reg_read(REG_STATUS, value);
      if (value[1] || value[0] != 1'(group_bank[g]))
        fail($sformatf("STATUS %h after the swap strobe, expected active bank %0d", value, group_bank[g]));
    end
  endtask

  // One machine is admitted, strobe A takes a swap, a second request follows and
  // strobe B comes while that machine still reads the retiring bank. Its bank reads
  // take at least 216 / LANES cycles, so before that offset the shadow is not free
  // and the second request must stay pending until strobe C.
  task automatic pending_swap_test(input int slot);
    logic [31:0] value;
    int bank_before;
    int offset;
    bank_before = active_bank_model;
    if (slot_bank(slot) != bank_before)
      fail("bench: the held evaluation does not use the active bank");
    plan.push_back(slot);

    reg_write(REG_SWAP, 32'd1);
    @(posedge core_clk);
    present_slot(slot, edge_count + 6, 1'b0);
    sol_volt_valid_drive <= 1'b0;
    pulse_step(edge_count + 2);
    active_bank_model ^= 1;
    reg_write(REG_SWAP, 32'd1);
    @(posedge core_clk);
    pulse_step(edge_count + 1);
    offset = int'(last_strobe - slot_transfer_edge[slot] - 1);
    reg_read(REG_STATUS, value);
    if (offset < SPACING) begin
      if (value[0] != 1'(active_bank_model) || !value[1])
        fail($sformatf("STATUS %h after a strobe at offset %0d with the shadow busy, expected active bank %0d and the swap pending",
                       value, offset, active_bank_model));
      else
        $display("swap: request at a strobe %0d cycles into the retiring bank's last machine stayed pending", offset);
    end
    else
      fail($sformatf("bench: strobe B came %0d cycles after admission, too late for the shadow-busy test", offset));
    drain("pending swap");
    reg_read(REG_STATUS, value);
    if (value[0] != 1'(active_bank_model) || !value[1] || !value[2])
      fail($sformatf("STATUS %h after the machine left, expected active bank %0d, pending, shadow free", value,
                     active_bank_model));
    strobe_now();
    active_bank_model ^= 1;
    wait_status(active_bank_model, "pending swap taken at strobe C");
    if (active_bank_model != bank_before)
      fail("bench: pending swap test ends on the wrong bank");
  endtask

  // --------------------------------------------------------------------------
  // Control traffic against the engine
  // --------------------------------------------------------------------------

  // the machine of this slot is presented again later
  function automatic bit later_eval(int slot);
    int machine;
    bit seen;
    machine = slot_index[slot];
    seen = 1'b0;
    foreach (plan[position]) begin
      if (seen && slot_index[plan[position]] == machine)
        return 1'b1;
      if (plan[position] == slot)
        seen = 1'b1;
    end
    return 1'b0;
  endfunction

  // The half-0 write fills the staging register beforehand, so the half-1 write
  // reaches the core early in the machine's busy time.
  task automatic collide_busy_write();
    int slot;
    int machine;
    bit allowed;
    logic [63:0] scratch;
    logic [63:0] value;
    scratch = {random_next(), random_next()};
    reg_write(state_address(0), scratch[31:0]);
    do
      @(transfer_event);
    while (!(slot_index[transfer_slot] < MACHINES && later_eval(transfer_slot)) && collide_active);
    if (!collide_active)
      return;
    slot = transfer_slot;
    machine = slot_index[slot];
    reg_write(state_address(16 * machine + 8) | 12'd1, scratch[63:32]);
    word_read(state_address(16 * machine + 8), value);
    allowed = (value == scratch);
    foreach (plan[position]) begin
      int later;
      later = plan[position];
      if (later != slot && slot_index[later] == machine && slot_transferred[later]
          && slot_transfer_edge[later] > slot_transfer_edge[slot] && value == record_after(slot_eval[later], 8))
        allowed = 1'b1;
    end
    if (!allowed)
      fail($sformatf("write to the busy record of machine %0d lost: word 8 read %h, written %h%s", machine, value,
                     scratch, value == record_after(slot_eval[slot], 8) ? " (overwritten by its own write-back)" : ""));
    collide_busy_writes++;
  endtask

  task automatic collide_busy_loop();
    while (collide_active)
      collide_busy_write();
  endtask

  task automatic collide_loop();
    logic [31:0] value;
    logic [63:0] word;
    while (collide_active) begin
      int choice;

      choice = random_below(7);
      case (choice)
        0: begin
          reg_read(REG_CONFIG, value);
          if (value != CONFIG_VALUE)
            fail($sformatf("CONFIG read %h in traffic", value));
        end
        1: begin
          int k;
          k = random_below(256);
          reg_read(12'h100 | 12'(k), value);
          if (value != sine_table[k])
            fail($sformatf("sine word %0d read %h in traffic, expected %h", k, value, sine_table[k]));
        end
        2: begin
          int k;
          k = random_below(256);
          reg_write(12'h100 | 12'(k), sine_table[k]);
        end
        3: begin
          int m;
          int w;
          m = random_below(MACHINES);
          w = 11 + random_below(5);
          if (machine_used[m]) begin
            word_read(state_address(16 * m + w), word);
            if (word != state_initial[16 * m + w])
              fail($sformatf("state word %0d read %h in traffic, expected %h", 16 * m + w, word,
                             state_initial[16 * m + w]));
          end
        end
        4: begin
          reg_read(REG_STATUS, value);
          if (value[0] != 1'(active_bank_model) || !value[2] || value[1])
            fail($sformatf("STATUS read %h in traffic, expected active bank %0d", value, active_bank_model));
        end
        5: begin
          int lane;
          int w;
          lane = random_below(LANES);
          w = random_below(256);
          word_read(bank_address(lane, w), word);
          if (machine_used[w / REGION_WORDS] && word != bank_word(1 - active_bank_model, lane, w)
              && bank_used[1 - active_bank_model])
            fail($sformatf("shadow lane %0d word %0d read %h in traffic, expected %h", lane, w, word,
                           bank_word(1 - active_bank_model, lane, w)));
        end
        default: begin
          int m;
          m = random_below(MACHINES);
          if (machine_used[m]) begin
            word_read(state_address(16 * m), word);
            if (machine_inflight[m] == 0 && edge_count - machine_done_edge[m] > 200) begin
              logic [63:0] expected;
              expected = (machine_last_sent[m] >= 0) ? record_after(machine_last_sent[m], 0) : state_initial[16 * m];
              if (word != expected)
                fail($sformatf("idle record of machine %0d word 0 read %h, expected %h", m, word, expected));
            end
          end
        end
      endcase
      collide_reads++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets in traffic and across a control transfer
  // --------------------------------------------------------------------------

  // after a core reset the records of every machine go back to their last
  // completed evaluation, and the evaluations after it are presented again
  task automatic restart_plan();
    int remaining [$];
    foreach (plan[position]) begin
      int slot;
      slot = plan[position];
      if (!slot_complete[slot] && slot_eval[slot] >= 0)
        remaining.push_back(slot);
    end
    for (int m = 0; m < MACHINES; m++)
      if (machine_used[m]) begin
        for (int w = 0; w <= 10; w++)
          word_write(state_address(16 * m + w),
                     machine_last_done[m] >= 0 ? record_after(machine_last_done[m], w) : state_initial[16 * m + w]);
        machine_last_sent[m] = machine_last_done[m];
      end
    plan.delete();
    foreach (remaining[k])
      plan.push_back(new_slot(slot_eval[remaining[k]], slot_index[remaining[k]]));
    build_groups();
    $display("restart: %0d evaluations presented again", plan.size());
  endtask

  // voltages held from the first core cycle after the release
  task automatic first_voltages(input string what);
    longint release_edge;
    int slot;
    release_edge = core_release_edge;
    slot = new_slot(-1, MACHINES + random_below(MACHINES));
    sol_volt_valid_drive <= 1'b1;
    sol_volt_machine_drive <= 4'(slot_index[slot]);
    sol_volt_data_drive <= '0;
    do @(posedge core_clk); while (!(sol_volt_valid && sol_volt_ready) && edge_count < release_edge + 200);
    if (!(sol_volt_valid && sol_volt_ready))
      fail({what, ": first voltages never accepted"});
    else begin
      note_transfer(slot);
      if (edge_count - release_edge > RELEASE_LIMIT)
        fail($sformatf("%s: first voltages accepted %0d cycles after the reset release, limit %0d", what,
                       edge_count - release_edge, RELEASE_LIMIT));
      else
        $display("%s: first voltages accepted %0d cycles after the reset release", what, edge_count - release_edge);
    end
    sol_volt_valid_drive <= 1'b0;
  endtask

  // a reset in mid-traffic, with a control read in flight
  task automatic reset_in_traffic(input bit core, input bit control);
    int  wait_transfers;
    logic [31:0] value;
    string what;
    realtime skew;
    what = core && control ? "both resets" : core ? "core reset" : "control reset";
    skew = (core && control) ? 0.37 * random_below(30) : 0.0;

    wait_transfers = 2 + random_below(plan.size() > 6 ? 4 : 1);
    wait (good_transfers >= wait_transfers || !traffic_running);
    wait_cycles(20 + random_below(100));

    // torques set to garbage are cleared by a core reset
    if (core) begin
      traffic_stop = 1'b1;
      wait (!traffic_running);
      for (int m = 0; m < MACHINES; m++) begin
        drive_torque(m, 32'h4120_0000);
        torque_model[m] = 32'h4120_0000;
      end
    end

    // a read of a sine word is in flight at the assertion
    inflight_read_done = 1'b0;
    fork
      begin
        int k;
        k = random_below(256);
        reg_read(12'h100 | 12'(k), value);
        if (value != sine_table[k])
          fail($sformatf("%s: sine read across the reset returned %h, expected %h", what, value, sine_table[k]));
        inflight_read_done = 1'b1;
      end
    join_none
    @(ctrl_raised);
    #(ctrl_period * (1.3 + random_below(3)));
    $display("%s in traffic at %0.1f ns: %0d transfers, %0d completed", what, $realtime, good_transfers, completed);
    if (core)
      core_rst_n = 1'b0;
    if (control)
      ctrl_rst_n = 1'b0;
    #(reset_length);
    if (core) begin
      core_rst_n = 1'b1;
      core_release_edge = edge_count;
      foreach (torque_model[m])
        torque_model[m] = 32'd0;
      fork
        first_voltages(what);
      join_none
    end
    if (skew > 0.0)
      #(skew);
    if (control)
      ctrl_rst_n = 1'b1;
    wait (inflight_read_done);
  endtask

  // each point of the sweep asserts the reset at a later moment of one transfer
  task automatic reset_sweep(input bit core, input bit control);
    string what;
    realtime span;
    realtime offset;
    realtime step;
    int points;
    what = core && control ? "both resets" : core ? "core reset" : "control reset";
    span = ctrl_handshake_ns * 2.0 + 2.0 * ctrl_period;
    step = core_period * 1.37;
    if (step < ctrl_period / 2.0)
      step = ctrl_period / 2.0 + core_period * 0.11;
    points = 0;
    for (offset = 0.0; offset < span; offset += step) begin
      logic [63:0] scratch;
      logic [63:0] value;
      int word;
      int k;
      word = 16 * (points % MACHINES) + 8;
      scratch = {random_next(), random_next()};
      k = random_below(256);
      sweep_done = 1'b0;
      sweep_first_done = 1'b0;
      fork
        begin
          logic [31:0] read_value;
          word_write(state_address(word), scratch);
          reg_read(12'h100 | 12'(k), read_value);
          if (read_value != sine_table[k])
            fail($sformatf("%s sweep at %0.2f ns: sine read %h, expected %h", what, offset, read_value, sine_table[k]));
          sweep_done = 1'b1;
        end
      join_none
      @(ctrl_raised);
      #(offset);
      pulse_reset(core, control, 0.0);

      // a request raised in the first ctrl_clk cycle after the release, unless one still waits
      fork
        begin
          logic [31:0] first;
          if (ticket_next == ticket_serving) begin
            reg_read(REG_CONFIG, first);
            if (first != CONFIG_VALUE)
              fail($sformatf("%s sweep at %0.2f ns: CONFIG read %h in the first access after the release", what,
                             offset, first));
          end
          sweep_first_done = 1'b1;
        end
      join_none
      wait (sweep_done && sweep_first_done);
      word_read(state_address(word), value);
      if (value != scratch)
        fail($sformatf("%s sweep at %0.2f ns: state word %0d read %h, written %h", what, offset, word, value, scratch));
      points++;
    end
    if (core) begin
      good_transfers = 0;
      bad_transfers = 0;
      strobes = 0;
      active_bank_model = 0;
    end
    $display("%s sweep: %0d points over %0.1f ns", what, points, span);
  endtask

  // --------------------------------------------------------------------------
  // Busy hold: a machine presented again while its record is busy
  // --------------------------------------------------------------------------

  // hold and turnaround of the busy-record example at four lanes
  localparam int HOLD_EXAMPLE       = 39;
  localparam int TURNAROUND_EXAMPLE = 186;

  int     busy_machine [0:5] = '{2, 5, 2, 6, 7, 2};
  int     busy_slot    [0:5];
  longint busy_ready_edge = -1;

  function automatic int nth_evaluation(int machine, int count);
    for (int e = 0; e < eval_count; e++)
      if (int'(field(e, F_MACHINE)) == machine) begin
        if (count == 0)
          return e;
        count--;
      end
    fail($sformatf("bench: case %s has too few evaluations of machine %0d", case_name, machine));
    return -1;
  endfunction

  // each machine's evaluations in case order
  task automatic busy_hold_plan();
    plan.delete();
    slot_total = 0;
    foreach (busy_machine[k]) begin
      int earlier;
      earlier = 0;
      for (int j = 0; j < k; j++)
        if (busy_machine[j] == busy_machine[k])
          earlier++;
      busy_slot[k] = new_slot(nth_evaluation(busy_machine[k], earlier), busy_machine[k]);
      plan.push_back(busy_slot[k]);
    end
    build_groups();
  endtask

  // The load torque goes with the voltages, so it applies to this evaluation
  // even when the machine is held.
  task automatic present_at(input int slot, input longint target, input bit timed);
    int machine;
    int evaluation;
    int waited;
    machine = slot_index[slot];
    evaluation = slot_eval[slot];
    slot_timed[slot] = timed;
    wait_edge(target - 1);
    sol_volt_valid_drive <= 1'b1;
    sol_volt_machine_drive <= 4'(machine);
    sol_volt_data_drive <= {field(evaluation, F_VC), field(evaluation, F_VB), field(evaluation, F_VA)};
    shaft_torque_valid_drive <= 1'b1;
    shaft_torque_machine_drive <= 4'(machine);
    shaft_torque_drive <= field(evaluation, F_TLOAD);
    torque_model[machine] = field(evaluation, F_TLOAD);

    waited = 0;
    do begin
      @(posedge core_clk);
      if (waited == 0)
        slot_valid_edge[slot] = edge_count;
      waited++;
    end while (!sol_volt_ready && waited < READY_TIMEOUT);
    sol_volt_valid_drive <= 1'b0;
    shaft_torque_valid_drive <= 1'b0;
    if (!sol_volt_ready)
      fail($sformatf("voltages of machine %0d never accepted", machine));
    else
      note_transfer(slot);
  endtask

  task automatic watch_ready();
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!sol_volt_ready && waited < READY_TIMEOUT);
    busy_ready_edge = edge_count;
  endtask

  // Cycle 0 is the first transfer. A held machine is admitted 53 cycles before
  // ready rises again, as a transfer is one cycle before its admission.
  task automatic busy_hold_test();
    longint start;
    longint allowed;
    longint admission;
    int first;
    int other;
    int again;
    int after;
    int next;
    int last;
    int hold;
    int waited;
    int turnaround;
    first = busy_slot[0];
    other = busy_slot[1];
    again = busy_slot[2];
    after = busy_slot[3];
    next  = busy_slot[4];
    last  = busy_slot[5];

    // four machines at the stated spacing, machine 2 twice
    pulse_step(edge_count + 4);
    present_at(first, edge_count + 10, 1'b1);
    start = slot_transfer_edge[first];
    present_at(other, start + SPACING, 1'b1);
    present_at(again, start + 2 * SPACING, 1'b0);
    if (slot_stamped[first])
      fail("bench: machine presented again after its beat 2, so its record is not busy");
    busy_ready_edge = -1;
    fork
      watch_ready();
    join_none
    present_at(after, start + 3 * SPACING, 1'b0);

    // machine 7 at the spacing, machine 2 right after its beat 2
    present_at(next, slot_transfer_edge[after] + SPACING, 1'b1);
    waited = 0;
    while (!slot_stamped[again] && waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (!slot_stamped[again])
      fail("busy hold: no beat 2 for the held machine");
    present_at(last, slot_stamp_edge[again] + 1, 1'b1);
    drain("busy hold");

    // held machine: accepted, held with ready low, then admitted
    if (slot_transfer_edge[other] != start + SPACING || slot_transfer_edge[again] != start + 2 * SPACING)
      fail($sformatf("busy hold: transfers at cycles %0d and %0d, expected %0d and %0d",
                     slot_transfer_edge[other] - start, slot_transfer_edge[again] - start, SPACING, 2 * SPACING));
    admission = busy_ready_edge - (SPACING - 1);
    hold = int'(admission - slot_valid_edge[again]);
    if (hold <= 0 || admission > slot_stamp_edge[first] + 1)
      fail($sformatf("busy hold: machine %0d admitted at cycle %0d, expected after its record clears, by cycle %0d",
                     busy_machine[2], admission - start, slot_stamp_edge[first] + 1 - start));
    if (LANES == 4 && hold != HOLD_EXAMPLE)
      fail($sformatf("busy hold: machine %0d held %0d cycles, expected %0d", busy_machine[2], hold, HOLD_EXAMPLE));
    turnaround = int'(slot_stamp_edge[again] - admission);
    if (turnaround > TURNAROUND_LIMIT)
      fail($sformatf("busy hold: machine %0d took %0d cycles from its admission, limit %0d", busy_machine[2],
                     turnaround, TURNAROUND_LIMIT));

    // machine after it: waits no longer than the hold
    waited = int'(slot_transfer_edge[after] - slot_valid_edge[after]);
    turnaround = int'(slot_stamp_edge[after] - slot_valid_edge[after]);
    if (slot_transfer_edge[after] != busy_ready_edge || waited > hold)
      fail($sformatf("busy hold: machine %0d waited %0d cycles behind a hold of %0d", busy_machine[3], waited, hold));
    if (turnaround > TURNAROUND_LIMIT + hold || (LANES == 4 && turnaround != TURNAROUND_EXAMPLE))
      fail($sformatf("busy hold: machine %0d turnaround %0d cycles, expected %0d", busy_machine[3], turnaround,
                     TURNAROUND_EXAMPLE));
    if (slot_transfer_edge[next] != slot_valid_edge[next])
      fail($sformatf("busy hold: machine %0d not accepted when presented at the spacing", busy_machine[4]));

    // last machine: only the spacing delays it
    allowed = slot_transfer_edge[next] + SPACING;
    if (allowed < slot_valid_edge[last])
      allowed = slot_valid_edge[last];
    if (slot_transfer_edge[last] != allowed)
      fail($sformatf("busy hold: machine %0d held %0d cycles after its beat 2, expected none",
                     busy_machine[5], slot_transfer_edge[last] - allowed));

    $display("busy hold: machine %0d held %0d cycles (admitted at %0d), machine %0d waited %0d and took %0d cycles",
             busy_machine[2], hold, admission - start, busy_machine[3], waited,
             slot_stamp_edge[after] - slot_valid_edge[after]);
    $display("busy hold: machine %0d took %0d cycles, machine %0d presented after its beat 2 took %0d",
             busy_machine[4], slot_stamp_edge[next] - slot_valid_edge[next], busy_machine[5],
             slot_stamp_edge[last] - slot_valid_edge[last]);
  endtask

  // --------------------------------------------------------------------------
  // Swap strobe against a control access to a bank
  // --------------------------------------------------------------------------

  localparam int ACCESS_RAISE = 15;
  localparam int STROBE_FIRST = 10;
  localparam int STROBE_LAST  = 30;
  localparam int RAISE_EDGE   = 3;

  int          access_word = -1;
  int          access_eval   [0:1];
  int          access_before [0:1];
  int          record_holds = -1;
  bit          access_done = 1'b0;
  logic [31:0] access_value = 32'd0;
  int          swaps_taken = 0;
  int          swaps_deferred = 0;
  int          swaps_after = 0;
  int          raise_least = 1000;
  int          raise_most = -1;

  // The word is a pass-2 word of lane 0 that both coefficient sets use. A
  // write that lands in the bank machine 0 is reading then changes products
  // that are formed after it, and a read of either bank differs from 0 and
  // from the other bank.
  function automatic void choose_access();
    logic [63:0] first;
    logic [63:0] second;
    access_word = -1;
    for (int w = 36 / LANES; w < COEF_WORDS; w++) begin
      first = bank_word(0, 0, w);
      second = bank_word(1, 0, w);
      if (first[23:0] != 24'd0 && first[55:32] != 24'd0 && second[23:0] != 24'd0 && second[55:32] != 24'd0
          && first[31:0] != second[31:0])
        access_word = w;
    end
    if (access_word < 0)
      fail($sformatf("bench: case %s has no lane 0 word that both banks use", case_name));

    // machine 0's first evaluation on each bank, and the one before it
    foreach (access_eval[bank]) begin
      int previous;
      access_eval[bank] = -1;
      access_before[bank] = -1;
      previous = -1;
      for (int e = 0; e < eval_count && access_eval[bank] < 0; e++)
        if (field(e, F_MACHINE) == 32'd0) begin
          if (field(e, F_BANK) == 32'(bank)) begin
            access_eval[bank] = e;
            access_before[bank] = previous;
          end
          previous = e;
        end
      if (access_eval[bank] < 0)
        fail($sformatf("bench: case %s has no evaluation of machine 0 on bank %0d", case_name, bank));
    end
  endfunction

  // machine 0's record after an earlier evaluation (-1: state.hex)
  task automatic restore_record(input int earlier);
    for (int w = 0; w <= 10; w++)
      word_write(state_address(w), earlier >= 0 ? record_after(earlier, w) : state_initial[w]);
    record_holds = earlier;
  endtask

  // One point: a swap is pending, machine 0 transfers at T and reads the
  // active bank until the end of pass 2, the host raises a bank access at
  // T + 15 + lead and sol_step is high once, offset cycles after the request
  // rose. A strobe that meets the access leaves the swap pending. One that
  // comes earlier swaps first, and the access waits for the retiring bank.
  // One that comes later swaps after the access, which reached the bank that
  // is then made active.
  task automatic swap_access_point(input bit write, input int offset, input int lead);
    string       what;
    int          active;
    int          slot;
    int          raise_cycles;
    int          errors_before;
    bit          swapped;
    bit          found;
    longint      raised;
    realtime     start;
    logic [11:0] address;
    logic [31:0] status;
    logic [63:0] scratch;
    logic [63:0] active_word;
    logic [63:0] shadow_word;
    logic [63:0] word;
    if (write)
      what = $sformatf("half-1 bank write, strobe offset %0d, lead %0d", offset, lead);
    else
      what = $sformatf("half-0 bank read, strobe offset %0d, lead %0d", offset, lead);
    errors_before = errors;
    active = active_bank_model;
    address = bank_address(0, access_word);
    active_word = bank_word(active, 0, access_word);
    shadow_word = bank_word(1 - active, 0, access_word);
    if (record_holds != access_before[active])
      restore_record(access_before[active]);

    // staging register, coefficient fields only
    scratch = {8'h00, 24'(random_next()), 8'h00, 24'(random_next())};
    if (write)
      reg_write(address, scratch[31:0]);

    // swap pending, shadow free
    reg_write(REG_SWAP, 32'd1);
    reg_read(REG_STATUS, status);
    if (status[2:0] != {2'b11, 1'(active)})
      fail($sformatf("%s: STATUS %h after the swap request, expected pending and shadow free with active bank %0d",
                     what, status, active));

    // The transfer is placed against the control clock, so that the request
    // rises at its third edge from here, 15 + lead cycles after T. A word
    // serves two slots, so a lane reads its bank about every other cycle, and
    // the lead moves the access by one cycle against those reads.
    slot = new_slot(access_eval[active], 0);
    @(posedge ctrl_clk);
    start = $realtime;
    @(posedge core_clk);
    present_slot(slot, edge_count + int'(RAISE_EDGE * ctrl_period / core_period) - ACCESS_RAISE - lead - 1, 1'b0);
    sol_volt_valid_drive <= 1'b0;
    record_holds = access_eval[active];
    while ($realtime < start + (RAISE_EDGE - 1.5) * ctrl_period)
      @(posedge ctrl_clk);

    // access raised, strobe after it
    access_done = 1'b0;
    fork
      begin
        if (write)
          reg_write(address | 12'd1, scratch[63:32]);
        else
          reg_read(address, access_value);
        access_done = 1'b1;
      end
    join_none
    @(ctrl_raised);
    raised = edge_count;
    raise_cycles = int'(raised - slot_transfer_edge[slot]);
    if (raise_cycles < raise_least)
      raise_least = raise_cycles;
    if (raise_cycles > raise_most)
      raise_most = raise_cycles;
    pulse_step(raised + offset);
    wait (access_done);

    // swap taken or left pending
    reg_read(REG_STATUS, status);
    swapped = (status[0] != 1'(active));
    if (!swapped && !status[1])
      fail($sformatf("%s: STATUS %h, the swap was neither taken nor left pending", what, status));
    if (swapped) begin
      swaps_taken++;
      active_bank_model ^= 1;
    end
    else
      swaps_deferred++;

    // read data from the shadow bank of the access
    if (!write && access_value != shadow_word[31:0] && !(swapped && access_value == active_word[31:0])) begin
      if (swapped)
        fail($sformatf("%s: read %h, expected %h of bank %0d, or %h of bank %0d if the swap came first", what,
                       access_value, shadow_word[31:0], 1 - active, active_word[31:0], active));
      else
        fail($sformatf("%s: read %h with the swap left pending, expected %h of bank %0d", what, access_value,
                       shadow_word[31:0], 1 - active));
    end

    // written word in the shadow bank, which is the retiring one after a swap
    found = 1'b0;
    if (write) begin
      word_read(address, word);
      found = (word == scratch);
      if (found)
        word_write(address, swapped ? active_word : shadow_word);
      else if (!swapped)
        fail($sformatf("%s: read back %h with the swap left pending, written %h", what, word, scratch));
      else if (word != active_word)
        fail($sformatf("%s: retiring bank %0d read back %h, expected %h or the written %h", what, active, word,
                       active_word, scratch));
    end

    // machine 0 against the case, then the swap taken; a failed point leaves
    // the record to be written again
    drain(what);
    if (errors != errors_before)
      record_holds = -2;
    if (!swapped) begin
      strobe_now();
      active_bank_model ^= 1;
    end
    wait_status(active_bank_model, {what, ": swap after the access"});

    // a write before the swap is in the bank now active, so swap once more
    if (write && swapped && !found) begin
      swap_idle();
      word_read(address, word);
      if (word == scratch) begin
        word_write(address, shadow_word);
        swaps_after++;
      end
      else
        fail($sformatf("%s: written %h, found in neither bank (%h and %h)", what, scratch, active_word, word));
    end
  endtask

  task automatic swap_access_test(input bit write);
    choose_access();
    if (access_word < 0)
      return;
    for (int offset = STROBE_FIRST; offset <= STROBE_LAST; offset++)
      for (int lead = 0; lead < 2; lead++)
        swap_access_point(write, offset, lead);
    $display("swap %0s: lane 0 word %0d, request %0d to %0d cycles after the transfer, strobe %0d to %0d cycles after the request",
             write ? "write" : "read", access_word, raise_least, raise_most, STROBE_FIRST, STROBE_LAST);
    $display("swap %0s: swap taken at %0d strobes, left pending at %0d", write ? "write" : "read", swaps_taken,
             swaps_deferred);
    if (write)
      $display("swap write: %0d writes went before a swap taken at the strobe", swaps_after);
    if (swaps_deferred == 0)
      fail("no strobe met the bank access, so the window missed its decode");
  endtask

  // --------------------------------------------------------------------------
  // Inputs at the edges around the end of the synchronized core reset
  // --------------------------------------------------------------------------

  localparam logic [31:0] TORQUE_IGNORED = 32'h4489_8000;  // 1100 N m
  localparam int          READY_EDGE     = 4;

  // The core reset alone, at its minimum length, is asserted and released
  // 0.4 of a cycle after an edge. At edge E1, the first after the release,
  // and at E2 the synchronized reset is still active, so sol_volt_ready is
  // first sampled high at E4. A strobe and a torque update are sampled at
  // edge number strobe_edge alone.
  task automatic reset_with_inputs(input int strobe_edge, input int machine, input logic [31:0] torque);
    bit ready [0:READY_EDGE-1];
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b0;
    #(reset_length);
    core_rst_n = 1'b1;
    core_release_edge = edge_count;

    for (int k = 1; k <= READY_EDGE; k++) begin
      @(posedge core_clk);
      ready[k - 1] = sol_volt_ready;
      sol_step_drive <= (k + 1 == strobe_edge);
      shaft_torque_valid_drive <= (k + 1 == strobe_edge);
      shaft_torque_machine_drive <= 4'(machine);
      shaft_torque_drive <= torque;
    end
    for (int k = 1; k <= READY_EDGE; k++)
      if (ready[k - 1] != (k == READY_EDGE))
        fail($sformatf("sol_volt_ready sampled %0d at edge E%0d after the core reset, expected high first at E%0d",
                       ready[k - 1], k, READY_EDGE));
  endtask

  // a machine's first evaluation, on its bank, checked against the case
  task automatic present_first(input int evaluation, input string what);
    int          slot;
    int          machine;
    logic [63:0] word;
    machine = int'(field(evaluation, F_MACHINE));
    if (active_bank_model != int'(field(evaluation, F_BANK)))
      swap_idle();
    slot = new_slot(evaluation, machine);
    @(posedge core_clk);
    present_slot(slot, edge_count + 8, 1'b0);
    sol_volt_valid_drive <= 1'b0;
    drain(what);

    // the Q32.32 speed shows a load torque that the FP32 speed can round away
    word_read(state_address(16 * machine + 10), word);
    if (word != record_after(evaluation, 10))
      fail($sformatf("%s: machine %0d speed word %h, expected %h", what, machine, word, record_after(evaluation, 10)));
  endtask

  // In the high-speed case machine 1 has zero load torque and machine 0 about
  // -3 N m. Each is presented once, so its record is still state.hex.
  task automatic reset_edge_test();
    int unloaded;
    int loaded;
    unloaded = nth_evaluation(1, 0);
    loaded = nth_evaluation(0, 0);
    if (unloaded < 0 || loaded < 0 || field(unloaded, F_TLOAD) != 32'd0 || field(loaded, F_TLOAD) == 32'd0) begin
      fail($sformatf("bench: case %s lacks a first evaluation with zero load torque and one with a load", case_name));
      return;
    end

    // E2: both inputs ignored
    reset_with_inputs(2, 1, TORQUE_IGNORED);
    reg_expect(REG_STEPS, 32'd0, "strobe at E2, the last edge of the synchronized core reset");
    present_first(unloaded, "torque update at E2, the last edge of the synchronized core reset");

    // E3: both inputs applied
    reset_with_inputs(3, 0, field(loaded, F_TLOAD));
    strobes++;
    torque_model[0] = field(loaded, F_TLOAD);
    reg_expect(REG_STEPS, 32'd1, "strobe at E3, the first edge after the synchronized core reset");
    present_first(loaded, "torque update at E3, the first edge after the synchronized core reset");
    $display("reset edge: strobe and %h for machine 1 at E2, strobe and %h for machine 0 at E3", TORQUE_IGNORED,
             field(loaded, F_TLOAD));
  endtask

  // --------------------------------------------------------------------------
  // Dropped indices, torque index aliasing and the register map
  // --------------------------------------------------------------------------

  task automatic register_map();
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] other;

    // read-only and unlisted registers
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BUSY, 32'hFFFF_FFFF);
    reg_write(REG_STEPS, 32'hFFFF_FFFF);
    reg_write(REG_ADMITTED, 32'hFFFF_FFFF);
    reg_write(REG_DROPPED, 32'hFFFF_FFFF);
    reg_write(REG_CONFIG, 32'h0);
    reg_write(REG_SWAP, 32'h0);
    check_counters("after writes to read-only registers");
    for (int k = 0; k < 6; k++) begin
      logic [11:0] address;
      address = (k == 0) ? 12'h008 : (k == 1) ? 12'h0FF : 12'(8 + random_below(248));
      reg_write(address, 32'hA5A5_A5A5);
      reg_expect(address, 32'd0, "unlisted register");
    end

    // CONTROL bit 0
    reg_write(REG_CONTROL, 32'd1);
    reg_read(REG_CONTROL, value);
    if (!value[0])
      fail($sformatf("CONTROL read %h after writing 1", value));
    reg_write(REG_CONTROL, 32'd0);
    reg_read(REG_CONTROL, value);
    if (value[0])
      fail($sformatf("CONTROL read %h after writing 0", value));

    // unmapped addresses read 0 and change nothing
    for (int k = 0; k < 5; k++) begin
      logic [11:0] address;
      int word_index;
      address = 12'h300 + 12'(k * 256) + 12'(random_below(256));
      word_index = int'(address[7:1]);
      reg_write(address, 32'h5A5A_5A5A);
      reg_expect(address, 32'd0, "unmapped address");
      reg_expect(12'h100 | (address & 12'h0FF), sine_table[address & 12'h0FF], "sine word after an unmapped write");
      if (machine_used[word_index / 16] && word_index % 16 >= 11) begin
        word_read(state_address(word_index), word);
        if (word != state_initial[word_index])
          fail($sformatf("state word %0d changed by a write to %h", word_index, address));
      end
    end

    // staging register shared between the state store and the banks
    begin
      logic [31:0] unused;
      int lane;
      int w;
      lane = random_below(LANES);
      w = random_below(256);
      reg_write(state_address(16 * 7 + 8), 32'h1357_9BDF);
      reg_write(bank_address(lane, w) | 12'd1, 32'h2468_ACE0);
      word_read(bank_address(lane, w), word);
      if (word != 64'h2468_ACE0_1357_9BDF)
        fail($sformatf("staging register: shadow word read %h, expected 2468ace013579bdf", word));

      // the read register answers half 1 without an access
      word_write(state_address(16 * 7 + 9), 64'h0BAD_F00D_0000_0001);
      reg_read(state_address(16 * 7 + 9), value);
      reg_read(bank_address(lane, w) | 12'd1, unused);
      if (value != 32'h0000_0001 || unused != 32'h0BAD_F00D)
        fail($sformatf("read register: half 0 %h, half 1 of another word %h, expected 00000001 and 0badf00d", value,
                       unused));
      word_read(bank_address(lane, w), other);
      if (other != word)
        fail("read register: a half-1 read changed the bank word");
    end
  endtask

  task automatic request_swap(input int group);
    logic [31:0] value;
    reg_write(REG_SWAP, 32'd1);
    reg_read(REG_STATUS, value);
    if (!value[1] || value[0] != 1'(group_bank[group - 1]))
      fail($sformatf("STATUS %h after the swap request, expected pending with active bank %0d", value,
                     group_bank[group - 1]));
    swap_ready[group] = 1'b1;
  endtask

  // traffic runs in its own process
  task automatic start_traffic(input int mode);
    traffic_request = mode;
    traffic_running = 1'b1;
    traffic_go = 1'b1;
  endtask

  task automatic wait_traffic();
    wait (!traffic_go && !traffic_running);
  endtask

  // test-specific changes to the plan before loading
  task automatic prepare_plan();
    case (test_name)
      "swap": begin
        first_change_group = -1;
        for (int g = 1; g < group_count; g++)
          if (group_bank[g] != group_bank[g - 1] && first_change_group < 0)
            first_change_group = g;
        if (first_change_group < 0)
          fail("swap case has no bank change");
        held_slot = plan.pop_back();
        build_groups();
        bank_stream_pending = (first_change_group > 0) && bank_used[0] && bank_used[1];
        swap_by_streamer = 1'b1;
      end
      "bad_index": begin
        for (int position = plan.size() - 1; position >= 0; position -= 3)
          plan.insert(position, new_slot(-1, MACHINES + random_below(MACHINES)));
        foreach (plan[position])
          if (slot_eval[plan[position]] >= 0)
            slot_alias[plan[position]] = 1'b1;
        build_groups();
      end
      "busy_hold":
        busy_hold_plan();
      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Back to back: ready holds early voltages off, contexts fill under stalls
  // --------------------------------------------------------------------------

  task automatic stall_stamps();
    int admitted_before;
    int during;
    wait (traffic_groups_done >= 1);
    wait_cycles(100);
    sol_stamp_ready_drive <= 1'b0;
    stamp_ready_steady = 1'b0;
    wait_cycles(300);
    admitted_before = good_transfers;
    wait_cycles(600);
    during = good_transfers - admitted_before;
    if (during != 0)
      fail($sformatf("%0d voltages accepted while the stamps were held with all contexts full", during));
    else
      $display("back to back: admission stopped while the stamps were held");
    sol_stamp_ready_drive <= 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Test bodies
  // --------------------------------------------------------------------------

  task automatic test_body();
    case (test_name)
      "back_to_back": begin
        fork
          stall_stamps();
        join_none
        start_traffic(MODE_BURST);
        wait_traffic();
        $display("back to back: transfer spacing %0d cycles at least", spacing_best);
      end
      "swap": begin
        fork
          swap_streamer();
        join_none
        start_traffic(MODE_STEPPED);
        wait_traffic();
        drain("swap");
        for (int g = 1; g < group_count; g++)
          if (group_bank[g] != group_bank[g - 1]) begin
            int last;
            last = plan[group_start[g] - 1];
            $display("swap: strobe %0d cycles after the admission of evaluation %0d, which reads bank %0d",
                     int'(group_strobe_edge[g] - slot_transfer_edge[last] - 1), slot_eval[last], group_bank[g - 1]);
            if (group_strobe_edge[g] - slot_transfer_edge[last] - 1 >= SPACING)
              fail("bench: the swap strobe missed pass 2 of the last machine before it");
          end
        pending_swap_test(held_slot);
      end
      "ctrl_collide": begin
        collide_active = 1'b1;
        fork
          collide_loop();
          collide_busy_loop();
        join_none
        start_traffic(MODE_STEPPED);
        wait_traffic();
        drain("collide");
        collide_active = 1'b0;
        wait (ticket_next == ticket_serving);
        wait_cycles(50);
        $display("collide: %0d control operations, %0d writes to busy records", collide_reads, collide_busy_writes);
        if (collide_busy_writes == 0)
          fail("collide: no write reached a busy record");
        for (int m = 0; m < MACHINES; m++)
          if (machine_used[m] && machine_last_sent[m] >= 0)
            word_write(state_address(16 * m + 8), record_after(machine_last_sent[m], 8));
      end
      "busy_hold":
        busy_hold_test();
      "swap_read", "swap_write":
        swap_access_test(test_name == "swap_write");
      "reset_edge":
        reset_edge_test();
      "reset_core", "reset_ctrl", "reset_both": begin
        bit core;
        bit control;
        core = (test_name != "reset_ctrl");
        control = (test_name != "reset_core");
        start_traffic(traffic_mode);
        reset_in_traffic(core, control);
        if (core) begin
          // registers, bank select, probe enable and torques start again from reset
          wait_cycles(SPACING + 10);
          reg_expect(REG_STEPS, 32'd0, "STEPS after the core reset");
          reg_expect(REG_STATUS, 32'h4, "STATUS after the core reset");
          reg_expect(REG_DROPPED, 32'd1, "DROPPED after the core reset");
          reg_expect(REG_CONTROL, 32'd0, "CONTROL after the core reset");
          restart_plan();
          if (group_bank[0] != 0)
            swap_idle();
          if (probe_wanted)
            set_probe(1'b1);
          start_traffic(traffic_mode);
        end
        wait_traffic();
      end
      default: begin
        if (stamp_random) begin
          stamp_random_active = 1'b1;
          fork
            stamp_pressure();
          join_none
        end
        start_traffic(traffic_mode);
        wait_traffic();
        stamp_random_active = 1'b0;
      end
    endcase
  endtask

  // The last request before an idle reset is a swap request that a strobe has
  // already taken. If the reset left one end of the handshake set, the request
  // would run again and a swap would be pending afterwards. This shows only with
  // one toggle parity, so the check runs twice.
  task automatic idle_reset_check(input bit core, input bit control);
    logic [31:0] value;
    reg_write(REG_SWAP, 32'd1);
    strobe_now();
    active_bank_model ^= 1;
    wait_cycles(20);
    pulse_reset(core, control, 0.0);
    if (core)
      active_bank_model = 0;
    wait_cycles(40);
    repeat (6) @(posedge ctrl_clk);
    reg_read(REG_STATUS, value);
    if (value != {29'd0, 1'b1, 1'b0, 1'(active_bank_model)})
      fail($sformatf("STATUS %h after a reset with the host idle, expected %h: the last request ran again", value,
                     {29'd0, 1'b1, 1'b0, 1'(active_bank_model)}));
    reg_expect(REG_SWAP, 32'd0, "SWAP after a reset with the host idle");
  endtask

  // A second case follows both resets at their minimum length. Memories keep
  // the first case's words, so the second loads everything it reads again.
  task automatic run_next_case();
    $display("next case %s after both resets", next_case);
    pulse_reset(1'b1, 1'b1, 0.0);
    wait_cycles(8);
    case_name = next_case;
    traffic_mode = MODE_PACKED;
    foreach (machine_last_sent[m]) begin
      machine_last_sent[m] = -1;
      machine_last_done[m] = -1;
    end
    foreach (swap_ready[g])
      swap_ready[g] = 1'b0;
    read_case();
    build_plan();
    clear_scoreboard();
    reg_expect(REG_STATUS, 32'h4, "STATUS after the resets before the next case");
    reg_expect(REG_STEPS, 32'd0, "STEPS after the resets before the next case");

    load_case(1'b0);
    set_probe(1'b1);
    start_traffic(MODE_PACKED);
    wait_traffic();

    drain("end of the next case");
    check_counters("end of the next case");
    check_final_state();
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin : watchdog
    #1;
    #(time_limit_ns);
    fail($sformatf("watchdog: run %0s did not finish in %0.0f ns", test_name, time_limit_ns));
    $display("summary: watchdog, %0d errors", errors);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : traffic_server
    forever begin
      wait (traffic_go);
      traffic_go = 1'b0;
      run_traffic(traffic_request);
    end
  end

  initial begin : main
    realtime traffic_start;
    configure();
    start_run();
    prepare_plan();
    load_case(bank_stream_pending);
    if (probe_wanted)
      set_probe(1'b1);

    // the control clock runs at its specified period from here on
    if (ctrl_period_run > 0.0) begin
      realtime start;
      logic [31:0] value;
      ctrl_period = ctrl_period_run;
      repeat (4) @(posedge ctrl_clk);
      start = $realtime;
      reg_read(REG_CONFIG, value);
      ctrl_handshake_ns = $realtime - start;
      if (value != CONFIG_VALUE)
        fail($sformatf("CONFIG read %h after the control clock change", value));
      $display("control clock now %0.3f ns, handshake %0.1f ns", ctrl_period, ctrl_handshake_ns);
    end

    traffic_start = $realtime;
    test_body();
    if (torque_in_transfer) begin
      if (torques_in_transfer == 0)
        fail("no torque update was held into the cycle of its voltage transfer");
      else
        $display("torque: %0d updates held into the cycle of their voltage transfer", torques_in_transfer);
    end

    drain("end of traffic");
    check_counters("end of traffic");
    check_final_state();
    if (measure_figures) begin
      $display("FIGURE traffic_start_ns %0d", int'(traffic_start));
      $display("FIGURE traffic_end_ns %0d", int'($realtime));
      print_figures();
    end

    case (test_name)
      "reset_core": begin
        reset_sweep(1'b1, 1'b0);
        idle_reset_check(1'b1, 1'b0);
        idle_reset_check(1'b1, 1'b0);
      end
      "reset_ctrl": begin
        reset_sweep(1'b0, 1'b1);
        idle_reset_check(1'b0, 1'b1);
        idle_reset_check(1'b0, 1'b1);
      end
      "reset_both": begin
        reset_sweep(1'b1, 1'b1);
        idle_reset_check(1'b1, 1'b1);
        idle_reset_check(1'b1, 1'b1);
      end
      "bad_index":  register_map();
      default:      ;
    endcase
    if (next_case != "")
      run_next_case();
    finish_run();
  end

endmodule
