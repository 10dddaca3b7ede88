// ============================================================================
// mme.sv : Lastovo-MME machine model engine top level
// ============================================================================

module mme
  import mme_pkg::*;
(
  // Network solver
  input  logic                   sol_volt_valid,
  output logic                   sol_volt_ready,
  input  logic [3:0]             sol_volt_machine,
  input  logic [95:0]            sol_volt_data,
  output logic                   sol_stamp_valid,
  input  logic                   sol_stamp_ready,
  output logic [3:0]             sol_stamp_machine,
  output logic [1:0]             sol_stamp_beat,
  output logic [95:0]            sol_stamp_data,
  input  logic                   sol_step,

  // Shaft link
  input  logic                   shaft_torque_valid,
  input  logic [3:0]             shaft_torque_machine,
  input  logic [31:0]            shaft_torque,
  output logic                   shaft_state_valid,
  output logic [3:0]             shaft_state_machine,
  output logic [31:0]            shaft_speed,
  output logic [31:0]            shaft_angle,

  // Control port
  input  logic                   ctrl_clk,
  input  logic                   ctrl_rst_n,
  input  logic                   ctrl_req,
  input  logic                   ctrl_write,
  input  logic [11:0]            ctrl_addr,
  input  logic [31:0]            ctrl_wdata,
  output logic                   ctrl_ack,
  output logic [31:0]            ctrl_rdata,

  // Probe stream
  output logic                   probe_valid,
  output logic [63:0]            probe_data,

  // Clock, reset and scan
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_core_n;
  logic ctrl_reset_core_n;
  logic core_reset_ctrl_n;
  logic ctrl_reset_ctrl_n;
  logic rst;
  logic link_rst;
  logic ctrl_link_rst;

  mme_sync u_core_reset_core (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_reset_core_n)
  );

  mme_sync u_ctrl_reset_core (
    .clk      (core_clk),
    .data_in  (ctrl_rst_n),
    .data_out (ctrl_reset_core_n)
  );

  mme_sync u_core_reset_ctrl (
    .clk      (ctrl_clk),
    .data_in  (core_rst_n),
    .data_out (core_reset_ctrl_n)
  );

  mme_sync u_ctrl_reset_ctrl (
    .clk      (ctrl_clk),
    .data_in  (ctrl_rst_n),
    .data_out (ctrl_reset_ctrl_n)
  );

  // Engine in core reset, handshake ends in either reset
  assign rst           = ~core_reset_core_n;
  assign link_rst      = ~core_reset_core_n | ~ctrl_reset_core_n;
  assign ctrl_link_rst = ~core_reset_ctrl_n | ~ctrl_reset_ctrl_n;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Internal buses
  // ==========================================================================

  // Admission
  logic        cand_valid;
  logic [3:0]  cand_machine;
  logic [95:0] cand_volt;
  logic        cand_take;
  logic        admit_allow;
  logic        step;
  logic        admit_valid;
  logic [2:0]  admit_machine;

  // Start bus
  logic        start_valid;
  logic [2:0]  start_machine;
  logic        start_bank;
  logic [1:0]  start_ctx;
  logic        start_parity;
  logic [95:0] start_volt;
  logic [31:0] start_tload;

  // Record bus
  logic        rec_valid;
  logic [1:0]  rec_ctx;
  logic [3:0]  rec_word;
  logic [63:0] rec_data;

  // Assembly to LU array
  logic        asm_valid;
  logic [1:0]  asm_ctx;
  logic [4:0]  asm_item;
  logic [31:0] asm_data;

  // Lanes
  logic                   lanes_done;
  logic                   lanes_done_bank;
  logic                   lane_valid;
  logic                   lane_pass;
  logic [2:0]             lane_cycle;
  logic                   lane_first;
  logic                   lane_read;
  logic                   lane_dc;
  logic [7:0]             lane_address;
  logic                   lane_bank;
  logic [95:0]            lane_operand;
  logic [LANES-1:0]       bank_request;
  logic                   bank_write;
  logic                   bank_select;
  logic [7:0]             bank_address;
  logic [63:0]            bank_write_data;
  logic [LANES-1:0]       bank_done;
  logic [LANES-1:0][63:0] bank_read_data;
  logic                   sums_valid;
  logic                   sums_pass;
  logic                   sums_parity;
  logic                   sum_pass;
  logic [3:0]             sum_pair;
  logic [LANES-1:0][51:0] sum_value;

  // LU array
  logic [2:0]  ctx_busy;
  logic        wb_valid;
  logic        wb_ready;
  logic [2:0]  wb_machine;
  logic [3:0]  wb_word;
  logic [63:0] wb_data;
  logic        wb_last;
  logic        stamp_valid;
  logic        stamp_ready;
  logic [3:0]  stamp_machine;
  logic [1:0]  stamp_beat;
  logic [95:0] stamp_data;
  logic        mech_valid;
  logic [2:0]  mech_machine;
  logic [31:0] mech_speed;
  logic [31:0] mech_angle;
  logic        obs_valid;
  logic [31:0] obs_i_a;
  logic [31:0] obs_i_b;
  logic [31:0] obs_i_c;
  logic [31:0] obs_torque;

  // Control port
  logic        probe_enable;
  logic        swap_request;
  logic        active_bank;
  logic        swap_pending;
  logic        shadow_free;
  logic [7:0]  busy;
  logic [31:0] steps;
  logic [31:0] admitted;
  logic [31:0] dropped;
  logic        cp_state_req;
  logic        cp_state_we;
  logic [6:0]  cp_state_addr;
  logic [63:0] cp_state_wdata;
  logic        cp_state_done;
  logic [63:0] cp_state_rdata;
  logic        cp_sine_req;
  logic        cp_sine_we;
  logic [7:0]  cp_sine_addr;
  logic [31:0] cp_sine_wdata;
  logic        cp_sine_done;
  logic [31:0] cp_sine_rdata;
  logic        cp_bank_req;
  logic        cp_bank_grant;
  logic [1:0]  cp_bank_lane;
  logic        cp_bank_we;
  logic [7:0]  cp_bank_addr;
  logic [63:0] cp_bank_wdata;
  logic        cp_bank_done;
  logic [63:0] cp_bank_rdata;

  // ==========================================================================
  // Units
  // ==========================================================================

  mme_solver_port u_solver_port (
    .clk               (core_clk),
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
    .clk             (core_clk),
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
    .lanes_done      (lanes_done),
    .lanes_done_bank (lanes_done_bank),
    .cp_state_req    (cp_state_req),
    .cp_state_we     (cp_state_we),
    .cp_state_addr   (cp_state_addr),
    .cp_state_wdata  (cp_state_wdata),
    .cp_state_done   (cp_state_done),
    .cp_state_rdata  (cp_state_rdata),
    .cp_bank_req     (cp_bank_req),
    .cp_bank_grant   (cp_bank_grant),
    .swap_request    (swap_request),
    .active_bank     (active_bank),
    .swap_pending    (swap_pending),
    .shadow_free     (shadow_free),
    .busy            (busy),
    .steps           (steps),
    .admitted        (admitted),
    .dropped         (dropped)
  );

  mme_trig u_trig (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start_valid     (start_valid),
    .start_machine   (start_machine),
    .start_bank      (start_bank),
    .start_parity    (start_parity),
    .rec_valid       (rec_valid),
    .rec_word        (rec_word),
    .rec_data        (rec_data),
    .cp_sine_req     (cp_sine_req),
    .cp_sine_we      (cp_sine_we),
    .cp_sine_addr    (cp_sine_addr),
    .cp_sine_wdata   (cp_sine_wdata),
    .cp_sine_done    (cp_sine_done),
    .cp_sine_rdata   (cp_sine_rdata),
    .cp_bank_req     (cp_bank_req),
    .cp_bank_lane    (cp_bank_lane),
    .cp_bank_we      (cp_bank_we),
    .cp_bank_addr    (cp_bank_addr),
    .cp_bank_wdata   (cp_bank_wdata),
    .active_bank     (active_bank),
    .cp_bank_done    (cp_bank_done),
    .cp_bank_rdata   (cp_bank_rdata),
    .lane_valid      (lane_valid),
    .lane_pass       (lane_pass),
    .lane_cycle      (lane_cycle),
    .lane_first      (lane_first),
    .lane_read       (lane_read),
    .lane_dc         (lane_dc),
    .lane_address    (lane_address),
    .lane_bank       (lane_bank),
    .lane_operand    (lane_operand),
    .bank_request    (bank_request),
    .bank_write      (bank_write),
    .bank_select     (bank_select),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_done       (bank_done),
    .bank_read_data  (bank_read_data),
    .sums_valid      (sums_valid),
    .sums_pass       (sums_pass),
    .sums_parity     (sums_parity),
    .lanes_done      (lanes_done),
    .lanes_done_bank (lanes_done_bank)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    mme_mac_lane #(
      .LANE (l)
    ) u_lane (
      .clk             (core_clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .lane_valid      (lane_valid),
      .lane_pass       (lane_pass),
      .lane_cycle      (lane_cycle),
      .lane_first      (lane_first),
      .lane_read       (lane_read),
      .lane_dc         (lane_dc),
      .lane_address    (lane_address),
      .lane_bank       (lane_bank),
      .lane_operand    (lane_operand),
      .sum_pass        (sum_pass),
      .sum_pair        (sum_pair),
      .sum_value       (sum_value[l]),
      .bank_request    (bank_request[l]),
      .bank_write      (bank_write),
      .bank_select     (bank_select),
      .bank_address    (bank_address),
      .bank_write_data (bank_write_data),
      .bank_done       (bank_done[l]),
      .bank_read_data  (bank_read_data[l])
    );
  end

  mme_assembly u_asm (
    .clk          (core_clk),
    .rst          (rst),
    .start_valid  (start_valid),
    .start_ctx    (start_ctx),
    .start_parity (start_parity),
    .rec_valid    (rec_valid),
    .rec_word     (rec_word),
    .rec_data     (rec_data),
    .sums_valid   (sums_valid),
    .sums_pass    (sums_pass),
    .sums_parity  (sums_parity),
    .sum_pass     (sum_pass),
    .sum_pair     (sum_pair),
    .sum_value    (sum_value),
    .asm_valid    (asm_valid),
    .asm_ctx      (asm_ctx),
    .asm_item     (asm_item),
    .asm_data     (asm_data)
  );

  mme_lu_array u_lu (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start_valid   (start_valid),
    .start_machine (start_machine),
    .start_ctx     (start_ctx),
    .start_parity  (start_parity),
    .start_volt    (start_volt),
    .start_tload   (start_tload),
    .rec_valid     (rec_valid),
    .rec_ctx       (rec_ctx),
    .rec_word      (rec_word),
    .rec_data      (rec_data),
    .asm_valid     (asm_valid),
    .asm_ctx       (asm_ctx),
    .asm_item      (asm_item),
    .asm_data      (asm_data),
    .ctx_busy      (ctx_busy),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_machine    (wb_machine),
    .wb_word       (wb_word),
    .wb_data       (wb_data),
    .wb_last       (wb_last),
    .stamp_valid   (stamp_valid),
    .stamp_ready   (stamp_ready),
    .stamp_machine (stamp_machine),
    .stamp_beat    (stamp_beat),
    .stamp_data    (stamp_data),
    .mech_valid    (mech_valid),
    .mech_machine  (mech_machine),
    .mech_speed    (mech_speed),
    .mech_angle    (mech_angle),
    .obs_valid     (obs_valid),
    .obs_i_a       (obs_i_a),
    .obs_i_b       (obs_i_b),
    .obs_i_c       (obs_i_c),
    .obs_torque    (obs_torque)
  );

  mme_shaft_link u_shaft (
    .clk                  (core_clk),
    .rst                  (rst),
    .shaft_torque_valid   (shaft_torque_valid),
    .shaft_torque_machine (shaft_torque_machine),
    .shaft_torque         (shaft_torque),
    .shaft_state_valid    (shaft_state_valid),
    .shaft_state_machine  (shaft_state_machine),
    .shaft_speed          (shaft_speed),
    .shaft_angle          (shaft_angle),
    .admit_valid          (admit_valid),
    .admit_machine        (admit_machine),
    .start_tload          (start_tload),
    .mech_valid           (mech_valid),
    .mech_machine         (mech_machine),
    .mech_speed           (mech_speed),
    .mech_angle           (mech_angle)
  );

  mme_control_port u_ctrl (
    .ctrl_clk       (ctrl_clk),
    .ctrl_link_rst  (ctrl_link_rst),
    .ctrl_req       (ctrl_req),
    .ctrl_write     (ctrl_write),
    .ctrl_addr      (ctrl_addr),
    .ctrl_wdata     (ctrl_wdata),
    .ctrl_ack       (ctrl_ack),
    .ctrl_rdata     (ctrl_rdata),
    .clk            (core_clk),
    .rst            (rst),
    .link_rst       (link_rst),
    .probe_enable   (probe_enable),
    .swap_request   (swap_request),
    .active_bank    (active_bank),
    .swap_pending   (swap_pending),
    .shadow_free    (shadow_free),
    .busy           (busy),
    .steps          (steps),
    .admitted       (admitted),
    .dropped        (dropped),
    .cp_state_req   (cp_state_req),
    .cp_state_we    (cp_state_we),
    .cp_state_addr  (cp_state_addr),
    .cp_state_wdata (cp_state_wdata),
    .cp_state_done  (cp_state_done),
    .cp_state_rdata (cp_state_rdata),
    .cp_sine_req    (cp_sine_req),
    .cp_sine_we     (cp_sine_we),
    .cp_sine_addr   (cp_sine_addr),
    .cp_sine_wdata  (cp_sine_wdata),
    .cp_sine_done   (cp_sine_done),
    .cp_sine_rdata  (cp_sine_rdata),
    .cp_bank_req    (cp_bank_req),
    .cp_bank_grant  (cp_bank_grant),
    .cp_bank_lane   (cp_bank_lane),
    .cp_bank_we     (cp_bank_we),
    .cp_bank_addr   (cp_bank_addr),
    .cp_bank_wdata  (cp_bank_wdata),
    .cp_bank_done   (cp_bank_done),
    .cp_bank_rdata  (cp_bank_rdata)
  );

  mme_probe u_probe (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .probe_enable (probe_enable),
    .obs_valid    (obs_valid),
    .obs_i_a      (obs_i_a),
    .obs_i_b      (obs_i_b),
    .obs_i_c      (obs_i_c),
    .obs_torque   (obs_torque),
    .probe_valid  (probe_valid),
    .probe_data   (probe_data)
  );

endmodule
