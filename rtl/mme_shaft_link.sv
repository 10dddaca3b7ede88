// ============================================================================
// mme_shaft_link.sv : load torque input, speed and angle output
// ============================================================================

module mme_shaft_link
  import mme_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Shaft pins
  input  logic        shaft_torque_valid,
  input  logic [3:0]  shaft_torque_machine,
  input  logic [31:0] shaft_torque,
  output logic        shaft_state_valid,
  output logic [3:0]  shaft_state_machine,
  output logic [31:0] shaft_speed,
  output logic [31:0] shaft_angle,

  // Admission
  input  logic        admit_valid,
  input  logic [2:0]  admit_machine,
  output logic [31:0] start_tload,

  // Mechanical results from the LU array
  input  logic        mech_valid,
  input  logic [2:0]  mech_machine,
  input  logic [31:0] mech_speed,
  input  logic [31:0] mech_angle
);

  // --------------------------------------------------------------------------
  // Torque input registers
  // --------------------------------------------------------------------------

  logic        torque_valid_in;
  logic [3:0]  torque_machine_in;
  logic [31:0] torque_in;
  logic        torque_update;
  logic [31:0] load_torque [MACHINES];

  // An update sampled at an edge of the synchronized reset is dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      torque_valid_in <= 1'b0;
    end else begin
      torque_valid_in <= shaft_torque_valid;
    end
  end

  always_ff @(posedge clk) begin
    torque_machine_in <= shaft_torque_machine;
    torque_in         <= shaft_torque;
  end

  assign torque_update = torque_valid_in & ({1'b0, torque_machine_in} < 5'(MACHINES));

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACHINES; m++) begin
      if (rst) begin
        load_torque[m] <= FP_ZERO;
      end else if (torque_update && torque_machine_in == 4'(m)) begin
        load_torque[m] <= torque_in;
      end
    end
  end

  // An update sampled in the admission cycle still applies to this machine
  always_ff @(posedge clk) begin
    if (admit_valid) begin
      if (torque_update && torque_machine_in == {1'b0, admit_machine}) begin
        start_tload <= torque_in;
      end else begin
        start_tload <= load_torque[admit_machine];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Speed and angle output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      shaft_state_valid <= 1'b0;
    end else begin
      shaft_state_valid <= mech_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mech_valid) begin
      shaft_state_machine <= {1'b0, mech_machine};
      shaft_speed         <= mech_speed;
      shaft_angle         <= mech_angle;
    end
  end

endmodule
