// ============================================================================
// mme_control_port.sv : control handshake, crossing, registers, memory access
// ============================================================================

module mme_control_port
  import mme_pkg::*;
(
  // Control clock side
  input  logic        ctrl_clk,
  input  logic        ctrl_link_rst,
  input  logic        ctrl_req,
  input  logic        ctrl_write,
  input  logic [11:0] ctrl_addr,
  input  logic [31:0] ctrl_wdata,
  output logic        ctrl_ack,
  output logic [31:0] ctrl_rdata,

  // Core clock side
  input  logic        clk,
  input  logic        rst,
  input  logic        link_rst,

  // Sequencer status and requests
  output logic        probe_enable,
  output logic        swap_request,
  input  logic        active_bank,
  input  logic        swap_pending,
  input  logic        shadow_free,
  input  logic [7:0]  busy,
  input  logic [31:0] steps,
  input  logic [31:0] admitted,
  input  logic [31:0] dropped,

  // State store
  output logic        cp_state_req,
  output logic        cp_state_we,
  output logic [6:0]  cp_state_addr,
  output logic [63:0] cp_state_wdata,
  input  logic        cp_state_done,
  input  logic [63:0] cp_state_rdata,

  // Sine table
  output logic        cp_sine_req,
  output logic        cp_sine_we,
  output logic [7:0]  cp_sine_addr,
  output logic [31:0] cp_sine_wdata,
  input  logic        cp_sine_done,
  input  logic [31:0] cp_sine_rdata,

  // Shadow coefficient banks
  output logic        cp_bank_req,
  output logic        cp_bank_grant,
  output logic [1:0]  cp_bank_lane,
  output logic        cp_bank_we,
  output logic [7:0]  cp_bank_addr,
  output logic [63:0] cp_bank_wdata,
  input  logic        cp_bank_done,
  input  logic [63:0] cp_bank_rdata
);

  // ==========================================================================
  // Control clock side
  // ==========================================================================

  typedef enum logic [1:0] {
    HOST_IDLE = 2'd0,
    HOST_WAIT = 2'd1,
    HOST_ACK  = 2'd2
  } host_state_t;

  host_state_t host_state;
  logic        host_req_in;
  logic        host_write_in;
  logic [11:0] host_addr_in;
  logic [31:0] host_wdata_in;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        request_toggle;
  logic        acknowledge_seen;
  logic        acknowledge_toggle;
  logic [31:0] response_data;

  // Input registers
  always_ff @(posedge ctrl_clk) begin
    host_req_in   <= ctrl_req;
    host_write_in <= ctrl_write;
    host_addr_in  <= ctrl_addr;
    host_wdata_in <= ctrl_wdata;
  end

  mme_sync u_ack_sync (
    .clk      (ctrl_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_seen)
  );

  // Request and acknowledge
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_link_rst) begin
      host_state     <= HOST_IDLE;
      request_toggle <= 1'b0;
      ctrl_ack       <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_req_in) begin
            request_toggle <= ~request_toggle;
            host_state     <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (acknowledge_seen == request_toggle) begin
            ctrl_ack   <= 1'b1;
            host_state <= HOST_ACK;
          end
        end
        HOST_ACK: begin
          if (!host_req_in) begin
            ctrl_ack   <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // Held request, stable while the toggle crosses
  always_ff @(posedge ctrl_clk) begin
    if (host_state == HOST_IDLE && host_req_in) begin
      host_write <= host_write_in;
      host_addr  <= host_addr_in;
      host_wdata <= host_wdata_in;
    end
  end

  // Read data, held by the core side since before its toggle
  always_ff @(posedge ctrl_clk) begin
    if (host_state == HOST_WAIT && acknowledge_seen == request_toggle) begin
      ctrl_rdata <= response_data;
    end
  end

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE   = 2'd0,
    CORE_DECODE = 2'd1,
    CORE_MEMORY = 2'd2,
    CORE_FINISH = 2'd3
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic [31:0] staging;
  logic [31:0] read_high;
  logic [31:0] register_data;

  mme_sync u_req_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  // Address decoding
  logic region_register;
  logic region_sine;
  logic region_state;
  logic region_bank;
  logic lane_present;
  logic half_high;
  logic target_state;
  logic target_bank;
  logic memory_access;

  assign region_register = (command_addr[11:8] == 4'h0);
  assign region_sine     = (command_addr[11:8] == 4'h1);
  assign region_state    = (command_addr[11:8] == 4'h2);
  assign region_bank     = command_addr[11];
  assign lane_present    = ({1'b0, command_addr[10:9]} < 3'(LANES));
  assign half_high       = command_addr[0];

  // Half 0 writes go to the staging register and half 1 reads to the read
  // register, so only half 1 writes and half 0 reads reach a memory.
  assign target_state  = region_state;
  assign target_bank   = region_bank & lane_present;
  assign memory_access = command_write == half_high;

  // Register reads
  logic [7:0] register_index;

  assign register_index = command_addr[7:0];

  always_comb begin
    case (register_index)
      8'h00:   register_data = {31'd0, probe_enable};
      8'h01:   register_data = {31'd0, swap_pending};
      8'h02:   register_data = {29'd0, shadow_free, swap_pending, active_bank};
      8'h03:   register_data = {24'd0, busy};
      8'h04:   register_data = steps;
      8'h05:   register_data = admitted;
      8'h06:   register_data = dropped;
      8'h07:   register_data = {24'd0, 4'(MACHINES), 4'(LANES)};
      default: register_data = 32'd0;
    endcase
  end

  // Command registers, loaded when a new toggle has arrived
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen != acknowledge_toggle) begin
      command_write <= host_write;
      command_addr  <= host_addr;
      command_wdata <= host_wdata;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (link_rst) begin
      core_state         <= CORE_IDLE;
      acknowledge_toggle <= 1'b0;
      cp_state_req       <= 1'b0;
      cp_sine_req        <= 1'b0;
      cp_bank_req        <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen != acknowledge_toggle) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (region_sine) begin
            cp_sine_req <= 1'b1;
            core_state  <= CORE_MEMORY;
          end else if (target_state && memory_access) begin
            cp_state_req <= 1'b1;
            core_state   <= CORE_MEMORY;
          end else if (target_bank && memory_access) begin
            if (shadow_free) begin
              cp_bank_req <= 1'b1;
              core_state  <= CORE_MEMORY;
            end
          end else begin
            core_state <= CORE_FINISH;
          end
        end
        CORE_MEMORY: begin
          if ((cp_sine_req && cp_sine_done) || (cp_state_req && cp_state_done)
              || (cp_bank_req && cp_bank_done)) begin
            cp_state_req <= 1'b0;
            cp_sine_req  <= 1'b0;
            cp_bank_req  <= 1'b0;
            core_state   <= CORE_FINISH;
          end
        end
        CORE_FINISH: begin
          acknowledge_toggle <= ~acknowledge_toggle;
          core_state         <= CORE_IDLE;
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Response data, staging and read registers
  always_ff @(posedge clk) begin
    if (core_state == CORE_DECODE) begin
      if (region_register) begin
        response_data <= register_data;
      end else if ((target_state || target_bank) && !command_write && half_high) begin
        response_data <= read_high;
      end else begin
        response_data <= 32'd0;
      end
    end else if (core_state == CORE_MEMORY) begin
      if (cp_sine_req && cp_sine_done) begin
        response_data <= cp_sine_rdata;
      end else if (cp_state_req && cp_state_done) begin
        response_data <= cp_state_rdata[31:0];
      end else if (cp_bank_req && cp_bank_done) begin
        response_data <= cp_bank_rdata[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_MEMORY && !command_write) begin
      if (cp_state_req && cp_state_done) begin
        read_high <= cp_state_rdata[63:32];
      end else if (cp_bank_req && cp_bank_done) begin
        read_high <= cp_bank_rdata[63:32];
      end
    end
  end

  // The staging register keeps its value through both resets
  always_ff @(posedge clk) begin
    if (core_state == CORE_DECODE && (target_state || target_bank) && command_write && !half_high) begin
      staging <= command_wdata;
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_enable <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      swap_request <= 1'b0;
      if (core_state == CORE_DECODE && region_register && command_write) begin
        if (command_addr[7:0] == 8'h00) begin
          probe_enable <= command_wdata[0];
        end
        if (command_addr[7:0] == 8'h01) begin
          swap_request <= command_wdata[0];
        end
      end
    end
  end

  // A bank access granted in this cycle, which the sequencer sees before
  // cp_bank_req rises, so that no swap changes the shadow bank under it
  assign cp_bank_grant = (core_state == CORE_DECODE) & target_bank & memory_access & shadow_free;

  // Memory request fields
  assign cp_state_we    = command_write;
  assign cp_state_addr  = command_addr[7:1];
  assign cp_state_wdata = {command_wdata, staging};
  assign cp_sine_we     = command_write;
  assign cp_sine_addr   = command_addr[7:0];
  assign cp_sine_wdata  = command_wdata;
  assign cp_bank_lane   = command_addr[10:9];
  assign cp_bank_we     = command_write;
  assign cp_bank_addr   = command_addr[8:1];
  assign cp_bank_wdata  = {command_wdata, staging};

endmodule
