// ============================================================================
// mme_solver_port.sv : voltage input and stamp output registers
// ============================================================================

module mme_solver_port (
  input  logic        clk,
  input  logic        rst,

  // Solver pins
  input  logic        sol_volt_valid,
  output logic        sol_volt_ready,
  input  logic [3:0]  sol_volt_machine,
  input  logic [95:0] sol_volt_data,
  output logic        sol_stamp_valid,
  input  logic        sol_stamp_ready,
  output logic [3:0]  sol_stamp_machine,
  output logic [1:0]  sol_stamp_beat,
  output logic [95:0] sol_stamp_data,
  input  logic        sol_step,

  // Sequencer
  output logic        cand_valid,
  output logic [3:0]  cand_machine,
  output logic [95:0] cand_volt,
  input  logic        cand_take,
  input  logic        admit_allow,
  output logic        step,

  // Stamps from the LU array
  input  logic        stamp_valid,
  output logic        stamp_ready,
  input  logic [3:0]  stamp_machine,
  input  logic [1:0]  stamp_beat,
  input  logic [95:0] stamp_data
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        volt_valid_in;
  logic        volt_window;
  logic        ready_copy;
  logic [3:0]  volt_machine_in;
  logic [95:0] volt_data_in;
  logic        step_in;
  logic        volt_transfer;

  // A strobe sampled at an edge of the synchronized reset is dropped. A
  // transfer sampled there is dropped by the reset window below.
  always_ff @(posedge clk) begin
    volt_valid_in   <= sol_volt_valid;
    volt_machine_in <= sol_volt_machine;
    volt_data_in    <= sol_volt_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_in <= 1'b0;
    end else begin
      step_in <= sol_step;
    end
  end

  // Ready as seen by the solver in the sampled cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      volt_window <= 1'b0;
    end else begin
      volt_window <= ready_copy;
    end
  end

  assign volt_transfer = volt_valid_in & volt_window;
  assign step          = step_in;

  // --------------------------------------------------------------------------
  // Held voltages
  // --------------------------------------------------------------------------

  // A machine whose record is still busy waits here, with ready low
  logic        hold_valid;
  logic [3:0]  hold_machine;
  logic [95:0] hold_volt;
  logic        hold_pop;
  logic        hold_push;
  logic        hold_valid_next;

  assign cand_valid   = hold_valid | volt_transfer;
  assign cand_machine = hold_valid ? hold_machine : volt_machine_in;
  assign cand_volt    = hold_valid ? hold_volt : volt_data_in;

  assign hold_pop        = hold_valid & cand_take;
  assign hold_push       = volt_transfer & ~hold_valid & ~cand_take;
  assign hold_valid_next = (hold_valid & ~hold_pop) | hold_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_push) begin
      hold_machine <= volt_machine_in;
      hold_volt    <= volt_data_in;
    end
  end

  // Ready is never high in two cycles running. The flop cannot see a
  // transfer at the edge that ends its high cycle, so it drops for the cycle
  // after, and then the admission or the held machine keeps it low.
  // The pin flop drives only the pin, so that it can sit at the west edge
  // within the 720 ps budget. The port logic reads an equal copy, and each
  // flop feeds back its own output so that synthesis keeps both.
  always_ff @(posedge clk) begin
    if (rst) begin
      sol_volt_ready <= 1'b0;
      ready_copy     <= 1'b0;
    end else begin
      sol_volt_ready <= admit_allow & ~sol_volt_ready & ~hold_valid_next;
      ready_copy     <= admit_allow & ~ready_copy & ~hold_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stamp queue
  // --------------------------------------------------------------------------

  logic        queue_valid [2];
  logic [3:0]  queue_machine [2];
  logic [1:0]  queue_beat [2];
  logic [95:0] queue_data [2];
  logic        queue_push;
  logic        queue_pop;
  logic        queue_keep0;
  logic        queue_valid0_next;
  logic        queue_valid1_next;
  logic        stamp_advance;

  // The solver's ready selects hold or advance of the output registers
  assign stamp_advance = sol_stamp_ready | ~sol_stamp_valid;

  assign queue_push  = stamp_valid & stamp_ready;
  assign queue_pop   = queue_valid[0] & stamp_advance;
  assign queue_keep0 = queue_valid[0] & ~queue_pop;

  assign queue_valid0_next = queue_keep0 | (queue_pop & queue_valid[1]) | queue_push;
  assign queue_valid1_next = (queue_keep0 & queue_valid[1]) | (queue_keep0 & queue_push)
                           | (queue_pop & queue_valid[1] & queue_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      stamp_ready    <= 1'b0;
    end else begin
      queue_valid[0] <= queue_valid0_next;
      queue_valid[1] <= queue_valid1_next;
      stamp_ready    <= ~queue_valid1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && queue_valid[1]) begin
      queue_machine[0] <= queue_machine[1];
      queue_beat[0]    <= queue_beat[1];
      queue_data[0]    <= queue_data[1];
    end else if (!queue_keep0 && queue_push) begin
      queue_machine[0] <= stamp_machine;
      queue_beat[0]    <= stamp_beat;
      queue_data[0]    <= stamp_data;
    end
    if (queue_push) begin
      queue_machine[1] <= stamp_machine;
      queue_beat[1]    <= stamp_beat;
      queue_data[1]    <= stamp_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stamp output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sol_stamp_valid <= 1'b0;
    end else if (stamp_advance) begin
      sol_stamp_valid <= queue_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stamp_advance) begin
      sol_stamp_machine <= queue_machine[0];
      sol_stamp_beat    <= queue_beat[0];
      sol_stamp_data    <= queue_data[0];
    end
  end

endmodule
