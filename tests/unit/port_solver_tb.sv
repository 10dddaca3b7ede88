// ============================================================================
// port_solver_tb.sv : solver port admission, skid and stamp back-pressure
// ============================================================================

`timescale 1ns/1ps

module port_solver_tb;

  import mme_pkg::*;

  localparam real HALF = 0.5555;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(HALF) clk = ~clk;

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device: solver port and sequencer
  // ==========================================================================

  logic        sol_volt_valid    = 1'b0;
  logic        sol_volt_ready;
  logic [3:0]  sol_volt_machine  = 4'd0;
  logic [95:0] sol_volt_data     = 96'd0;
  logic        sol_stamp_valid;
  logic        sol_stamp_ready   = 1'b1;
  logic [3:0]  sol_stamp_machine;
  logic [1:0]  sol_stamp_beat;
  logic [95:0] sol_stamp_data;
  logic        sol_step          = 1'b0;

  logic        cand_valid;
  logic [3:0]  cand_machine;
  logic [95:0] cand_volt;
  logic        cand_take;
  logic        admit_allow;
  logic        step;
  logic        admit_valid;
  logic [2:0]  admit_machine;
  logic        start_valid;
  logic [2:0]  start_machine;
  logic        start_bank;
  logic [1:0]  start_ctx;
  logic        start_parity;
  logic [95:0] start_volt;
  logic        rec_valid;
  logic [1:0]  rec_ctx;
  logic [3:0]  rec_word;
  logic [63:0] rec_data;
  logic [2:0]  ctx_busy        = 3'b000;
  logic        wb_valid        = 1'b0;
  logic        wb_ready;
  logic [2:0]  wb_machine      = 3'd0;
  logic [3:0]  wb_word         = 4'd0;
  logic [63:0] wb_data         = 64'd0;
  logic        wb_last         = 1'b0;
  logic        stamp_valid     = 1'b0;
  logic        stamp_ready;
  logic [3:0]  stamp_machine   = 4'd0;
  logic [1:0]  stamp_beat      = 2'd0;
  logic [95:0] stamp_data      = 96'd0;
  logic        active_bank;
  logic        swap_pending;
  logic        shadow_free;
  logic [7:0]  busy;
  logic [31:0] steps;
  logic [31:0] admitted;
  logic [31:0] dropped;
  logic        cp_state_done;
  logic [63:0] cp_state_rdata;

  mme_solver_port u_port (
    .clk               (clk),
    .rst               (rst),
    .sol_volt_valid    (sol_volt_valid),
    .sol_volt_ready    (sol_volt_ready),
    .sol_volt_machine  (sol_volt_machine),
    .sol_volt_data     (sol_volt_data),
    .sol_stamp_valid   (sol_stamp_valid),
    .sol_stamp_ready   (sol_stamp_ready),
    .sol_stamp_machine (sol_stamp_machine),
    .sol_stamp_beat    (sol_stamp_beat),
    .sol_stamp_data    (sol_stamp_data),
    .sol_step          (sol_step),
    .cand_valid        (cand_valid),
    .cand_machine      (cand_machine),
    .cand_volt         (cand_volt),
    .cand_take         (cand_take),
    .admit_allow       (admit_allow),
    .step              (step),
    .stamp_valid       (stamp_valid),
    .stamp_ready       (stamp_ready),
    .stamp_machine     (stamp_machine),
    .stamp_beat        (stamp_beat),
    .stamp_data        (stamp_data)
  );

  mme_sequencer u_seq (
    .clk             (clk),
    .rst             (rst),
    .cand_valid      (cand_valid),
    .cand_machine    (cand_machine),
    .cand_volt       (cand_volt),
    .cand_take       (cand_take),
    .admit_allow     (admit_allow),
    .step            (step),
    .admit_valid     (admit_valid),
    .admit_machine   (admit_machine),
    .start_valid     (start_valid),
    .start_machine   (start_machine),
    .start_bank      (start_bank),
    .start_ctx       (start_ctx),
    .start_parity    (start_parity),
    .start_volt      (start_volt),
    .rec_valid       (rec_valid),
    .rec_ctx         (rec_ctx),
    .rec_word        (rec_word),
    .rec_data        (rec_data),
    .ctx_busy        (ctx_busy),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_machine      (wb_machine),
    .wb_word         (wb_word),
    .wb_data         (wb_data),
    .wb_last         (wb_last),
    .lanes_done      (1'b0),
    .lanes_done_bank (1'b0),
    .cp_state_req    (1'b0),
    .cp_state_we     (1'b0),
    .cp_state_addr   (7'd0),
    .cp_state_wdata  (64'd0),
    .cp_state_done   (cp_state_done),
    .cp_state_rdata  (cp_state_rdata),
    .cp_bank_req     (1'b0),
    .cp_bank_grant   (1'b0),
    .swap_request    (1'b0),
    .active_bank     (active_bank),
    .swap_pending    (swap_pending),
    .shadow_free     (shadow_free),
    .busy            (busy),
    .steps           (steps),
    .admitted        (admitted),
    .dropped         (dropped)
  );

  int unsigned failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("error in cycle %0d: %s", cycle, text);
    end
  endtask

  // ==========================================================================
  // Transfers and admissions
  // ==========================================================================

  typedef struct packed {
    logic [3:0]  machine;
    logic [95:0] volt;
    logic [31:0] cycle;
    logic        prompt;
  } transfer_t;

  logic [$bits(transfer_t)-1:0] transfers [$];
  int unsigned transfer_count = 0;
  int unsigned drop_count     = 0;
  int unsigned admit_count    = 0;
  int unsigned last_admission = 0;
  int unsigned prompt_checks  = 0;
  logic        expect_prompt  = 1'b0;
  logic        ready_before   = 1'b0;

  // The solver side: a transfer is valid and ready at a rising edge
  always @(posedge clk) begin
    if (sol_volt_valid === 1'b1 && sol_volt_ready === 1'b1) begin
      transfer_t entry;
      entry.machine = sol_volt_machine;
      entry.volt    = sol_volt_data;
      entry.cycle   = cycle;
      entry.prompt  = expect_prompt;
      transfer_count++;
      if (sol_volt_machine >= MACHINES) begin
        drop_count++;
      end else begin
        transfers.push_back(entry);
      end
    end
    if (sol_volt_ready === 1'b1 && ready_before === 1'b1) begin
      fail("sol_volt_ready high in two cycles running");
    end
    ready_before = sol_volt_ready;
    if (rst && cycle > 2 && sol_volt_ready !== 1'b0) begin
      fail("sol_volt_ready high in reset");
    end
  end

  // Admissions follow the transfers in order
  always @(posedge clk) begin
    if (start_valid === 1'b1) begin
      transfer_t entry;
      if (transfers.size() == 0) begin
        fail("admission without a transfer");
      end else begin
        entry = transfers.pop_front();
        if (entry.machine[2:0] !== start_machine || entry.volt !== start_volt) begin
          fail($sformatf("admitted machine %0d, expected %0d", start_machine, entry.machine));
        end
        if (entry.prompt && cycle != entry.cycle + 2) begin
          fail($sformatf("machine %0d admitted %0d cycles after its transfer", start_machine, cycle - entry.cycle));
        end
        if (entry.prompt) begin
          prompt_checks++;
        end
      end
      if (admit_count != 0 && cycle - last_admission < MACHINE_CYCLES) begin
        fail($sformatf("admissions %0d cycles apart", cycle - last_admission));
      end
      if (ctx_busy[start_ctx]) begin
        fail("admission into a busy context");
      end
      last_admission = cycle;
      admit_count++;
    end
  end

  // ==========================================================================
  // LU array model
  // ==========================================================================

  typedef struct packed {
    logic [2:0]  machine;
    logic [1:0]  ctx;
    logic [31:0] ready_cycle;
    logic [95:0] volt;
  } job_t;

  logic [$bits(job_t)-1:0] jobs [$];
  int unsigned work_cycles = 110;
  int unsigned stamps_sent = 0;
  int unsigned record_words = 0;
  logic [3:0]  record_order [14] = '{4'd9, 4'd14, 4'd11, 4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd10, 4'd12, 4'd13};
  int unsigned record_start;
  logic [2:0]  record_machine;
  logic        record_bank;

  always @(posedge clk) begin
    if (start_valid === 1'b1) begin
      job_t job;
      job.machine = start_machine;
      job.ctx     = start_ctx;
      job.volt    = start_volt;
      job.ready_cycle = cycle + work_cycles;
      jobs.push_back(job);
      record_start   = cycle;
      record_machine = start_machine;
      record_bank    = start_bank;
      record_words   = 0;
      #0.1;
      ctx_busy[start_ctx] = 1'b1;
    end
  end

  // Record words at offsets 3 to 16, with the stored data
  always @(posedge clk) begin
    if (rec_valid === 1'b1) begin
      logic [63:0] expected;
      logic [3:0]  word;
      word     = (record_order[record_words] == 4'd14) ? {3'b111, record_bank} : record_order[record_words];
      expected = u_seq.u_state.u_macro.mem[{record_machine, word}];
      if (cycle != record_start + 3 + record_words || rec_word !== record_order[record_words]
          || rec_data !== expected) begin
        fail($sformatf("record word %0d at offset %0d", rec_word, cycle - record_start));
      end
      record_words++;
    end
  end

  logic [63:0] written [128];

  initial begin
    forever begin
      job_t job;
      while (jobs.size() == 0) begin
        @(posedge clk);
      end
      job = jobs[0];
      while (cycle < job.ready_cycle) begin
        @(posedge clk);
      end

      // Write-back of words 0 to 10
      for (int word = 0; word <= 10; word++) begin
        #0.1;
        wb_valid   = 1'b1;
        wb_machine = job.machine;
        wb_word    = 4'(word);
        wb_data    = {job.volt[63:32] ^ 32'(word), 25'd0, job.machine, 4'(word)};
        wb_last    = (word == 10);
        do begin
          @(posedge clk);
        end while (wb_ready !== 1'b1);
        written[{job.machine, 4'(word)}] = wb_data;
      end
      #0.1;
      wb_valid = 1'b0;
      wb_last  = 1'b0;

      // Three stamp beats
      for (int beat = 0; beat < 3; beat++) begin
        stamp_valid   = 1'b1;
        stamp_machine = {1'b0, job.machine};
        stamp_beat    = 2'(beat);
        stamp_data    = {job.volt[95:4], 2'(beat), 2'd0};
        do begin
          @(posedge clk);
        end while (stamp_ready !== 1'b1);
        stamps_sent++;
        #0.1;
      end
      stamp_valid = 1'b0;
      void'(jobs.pop_front());
      ctx_busy[job.ctx] = 1'b0;
    end
  end

  // ==========================================================================
  // Stamp receiver
  // ==========================================================================

  typedef struct packed {
    logic [3:0]  machine;
    logic [1:0]  beat;
    logic [95:0] data;
  } beat_t;

  logic [$bits(beat_t)-1:0] expected_beats [$];
  int unsigned beats_received = 0;
  logic        held_valid = 1'b0;
  beat_t       held;
  int unsigned pressure = 0;
  int unsigned hold_checks = 0;
  int unsigned total_beats = 0;

  always @(posedge clk) begin
    if (stamp_valid === 1'b1 && stamp_ready === 1'b1) begin
      beat_t entry;
      entry.machine = stamp_machine;
      entry.beat    = stamp_beat;
      entry.data    = stamp_data;
      expected_beats.push_back(entry);
    end
  end

  always @(posedge clk) begin
    // A beat offered and not taken stays unchanged
    if (held_valid) begin
      hold_checks++;
    end
    if (held_valid && (sol_stamp_valid !== 1'b1 || sol_stamp_machine !== held.machine
                       || sol_stamp_beat !== held.beat || sol_stamp_data !== held.data)) begin
      fail("stamp beat changed or withdrawn while not taken");
    end
    held_valid = 1'b0;
    if (sol_stamp_valid === 1'b1 && sol_stamp_ready === 1'b1) begin
      beat_t entry;
      if (expected_beats.size() == 0) begin
        fail("stamp beat without a source beat");
      end else begin
        entry = expected_beats.pop_front();
        if (entry.machine !== sol_stamp_machine || entry.beat !== sol_stamp_beat || entry.data !== sol_stamp_data) begin
          fail($sformatf("stamp machine %0d beat %0d out of order", sol_stamp_machine, sol_stamp_beat));
        end
      end
      beats_received++;
      total_beats++;
    end else if (sol_stamp_valid === 1'b1) begin
      held_valid   = 1'b1;
      held.machine = sol_stamp_machine;
      held.beat    = sol_stamp_beat;
      held.data    = sol_stamp_data;
    end
    if (rst && cycle > 2 && sol_stamp_valid !== 1'b0) begin
      fail("sol_stamp_valid high in reset");
    end
    #0.2;
    if (pressure == 1) begin
      sol_stamp_ready = ($urandom % 3) != 0;
    end else if (pressure == 2) begin
      sol_stamp_ready = 1'b0;
    end else begin
      sol_stamp_ready = 1'b1;
    end
  end

  // ==========================================================================
  // Solver driver
  // ==========================================================================

  // Presents one machine and waits for its transfer
  task automatic present(input logic [3:0] machine);
    #0.2;
    sol_volt_valid   = 1'b1;
    sol_volt_machine = machine;
    sol_volt_data    = {$urandom, $urandom, $urandom};
    do begin
      @(posedge clk);
    end while (sol_volt_ready !== 1'b1);
    #0.2;
    sol_volt_valid = 1'b0;
  endtask

  // Presents at the stated spacing, counted from the previous transfer
  task automatic present_spaced(input logic [3:0] machine, input int unsigned previous);
    while (cycle < previous + MACHINE_CYCLES - 1) begin
      @(posedge clk);
    end
    expect_prompt = 1'b1;
    if (sol_volt_ready !== 1'b1) begin
      #0.3;
      if (sol_volt_ready !== 1'b1) begin
        fail("sol_volt_ready low at the stated spacing");
      end
    end
    present(machine);
    expect_prompt = 1'b0;
  endtask

  task automatic drain;
    int unsigned limit;
    limit = cycle + 3000;
    while ((transfers.size() != 0 || jobs.size() != 0 || beats_received != stamps_sent) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (transfers.size() != 0 || jobs.size() != 0 || beats_received != stamps_sent) begin
      fail("machines or beats left over");
    end
  endtask

  initial begin
    int unsigned previous;
    int          seed;
    seed = 5;
    void'($urandom(seed));

    // Initial state store contents
    for (int i = 0; i < 128; i++) begin
      u_seq.u_state.u_macro.mem[i] = {32'h0DA7_A000 | i, 32'h1234_0000 | i};
    end

    repeat (20) @(posedge clk);
    #0.2;
    rst = 1'b0;
    repeat (5) @(posedge clk);

    // One step at the stated spacing: ready high, admitted two cycles later
    present(4'd0);
    previous = cycle - 1;
    for (int m = 1; m < 8; m++) begin
      present_spaced(4'(m), previous);
      previous = cycle - 1;
    end
    drain();

    // Back to back: valid held high, none lost, admissions spaced
    for (int m = 0; m < 8; m++) begin
      present(4'((m * 3) % 8));
    end
    drain();

    // Valid held over several cycles gives one transfer only
    wait (sol_volt_ready === 1'b1);
    @(posedge clk);
    #0.2;
    sol_volt_valid   = 1'b1;
    sol_volt_machine = 4'd2;
    sol_volt_data    = {$urandom, $urandom, $urandom};
    do begin
      @(posedge clk);
    end while (sol_volt_ready !== 1'b1);
    for (int k = 0; k < 4; k++) begin
      #0.2;
      sol_volt_machine = 4'd5;
      sol_volt_data    = {$urandom, $urandom, $urandom};
      @(posedge clk);
      if (sol_volt_ready !== 1'b0) begin
        fail("ready high again soon after a transfer");
      end
    end
    #0.2;
    sol_volt_valid = 1'b0;
    drain();

    // Same index while its record is busy: held until the write-back
    work_cycles = 200;
    present(4'd4);
    previous = cycle - 1;
    while (cycle < previous + MACHINE_CYCLES - 1) begin
      @(posedge clk);
    end
    present(4'd4);
    if (busy[4] !== 1'b1) begin
      fail("record 4 not busy");
    end
    while (busy[4] === 1'b1) begin
      @(posedge clk);
      if (sol_volt_ready !== 1'b0) begin
        fail("ready high while a machine waits for its record");
      end
    end
    drain();
    work_cycles = 110;

    // Indices of MACHINES and more are dropped and counted
    present(4'd9);
    present(4'd15);
    present(4'd1);
    drain();
    if (dropped !== 32'd2 || drop_count != 2) begin
      fail($sformatf("dropped count %0d", dropped));
    end

    // Stamps held back: contexts fill, ready stays low, nothing lost
    pressure = 2;
    for (int m = 0; m < 3; m++) begin
      present(4'(m));
    end
    fork
      present(4'd3);
      begin
        repeat (400) @(posedge clk);
        if (ctx_busy !== 3'b111) begin
          fail("contexts not all busy under back-pressure");
        end
        repeat (200) begin
          @(posedge clk);
          if (sol_volt_ready !== 1'b0) begin
            fail("ready high with all contexts busy");
          end
        end
        pressure = 1;
      end
    join
    drain();

    // Random back-pressure on a full step
    for (int m = 0; m < 8; m++) begin
      present(4'(7 - m));
    end
    drain();
    pressure = 0;

    // Reset in mid-traffic, then a transfer in the first cycle after it
    present(4'd3);
    repeat (30) @(posedge clk);
    #0.2;
    rst = 1'b1;
    repeat (72) @(posedge clk);
    jobs.delete();
    transfers.delete();
    expected_beats.delete();
    wb_valid    = 1'b0;
    stamp_valid = 1'b0;
    ctx_busy    = 3'b000;
    stamps_sent    = 0;
    beats_received = 0;
    #0.2;
    rst = 1'b0;
    @(posedge clk);
    if (sol_volt_ready !== 1'b0) begin
      fail("ready rose before the reset had ended");
    end
    @(posedge clk);
    if (sol_volt_ready !== 1'b1) begin
      fail("ready not high in the second cycle after reset");
    end
    #0.2;
    expect_prompt = 1'b1;
    present(4'd6);
    expect_prompt = 1'b0;
    drain();

    // Record write-backs stored
    for (int i = 0; i < 128; i++) begin
      if (written[i] !== 64'bx && u_seq.u_state.u_macro.mem[i] !== written[i]) begin
        fail($sformatf("state word %0d not written back", i));
      end
    end

    if (prompt_checks < 8) begin
      fail("too few prompt admissions checked");
    end
    if (hold_checks < 100) begin
      fail("too few held stamp beats checked");
    end
    if (failures == 0) begin
      $display("PASS: solver port, %0d transfers, %0d admitted, %0d dropped, %0d beats, %0d held",
               transfer_count, admit_count, drop_count, total_beats, hold_checks);
    end else begin
      $display("FAIL: solver port, %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: solver port, watchdog");
    $finish;
  end

endmodule
