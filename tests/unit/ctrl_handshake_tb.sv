// ============================================================================
// ctrl_handshake_tb.sv : control port handshake across both clocks
// ============================================================================

`timescale 1ns/1ps

module ctrl_handshake_tb;

  import mme_pkg::*;

  localparam real CORE_HALF = 0.5555;
  localparam real CTRL_HALF = 5.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic ctrl_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(CTRL_HALF) ctrl_clk = ~ctrl_clk;
  end

  logic core_reset_core_n;
  logic ctrl_reset_core_n;
  logic core_reset_ctrl_n;
  logic ctrl_reset_ctrl_n;
  logic rst;
  logic link_rst;
  logic ctrl_link_rst;

  mme_sync u_core_reset_core (.clk(core_clk), .data_in(core_rst_n), .data_out(core_reset_core_n));
  mme_sync u_ctrl_reset_core (.clk(core_clk), .data_in(ctrl_rst_n), .data_out(ctrl_reset_core_n));
  mme_sync u_core_reset_ctrl (.clk(ctrl_clk), .data_in(core_rst_n), .data_out(core_reset_ctrl_n));
  mme_sync u_ctrl_reset_ctrl (.clk(ctrl_clk), .data_in(ctrl_rst_n), .data_out(ctrl_reset_ctrl_n));

  assign rst           = ~core_reset_core_n;
  assign link_rst      = ~core_reset_core_n | ~ctrl_reset_core_n;
  assign ctrl_link_rst = ~core_reset_ctrl_n | ~ctrl_reset_ctrl_n;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        ctrl_req   = 1'b0;
  logic        ctrl_write = 1'b0;
  logic [11:0] ctrl_addr  = 12'd0;
  logic [31:0] ctrl_wdata = 32'd0;
  logic        ctrl_ack;
  logic [31:0] ctrl_rdata;

  logic        probe_enable;
  logic        swap_request;
  logic        active_bank  = 1'b0;
  logic        swap_pending = 1'b0;
  logic        shadow_free  = 1'b1;
  logic [7:0]  busy         = 8'h00;
  logic [31:0] steps        = 32'h0000_1234;
  logic [31:0] admitted     = 32'h0000_5678;
  logic [31:0] dropped      = 32'h0000_0009;

  logic        cp_state_req;
  logic        cp_state_we;
  logic [6:0]  cp_state_addr;
  logic [63:0] cp_state_wdata;
  logic        cp_state_done  = 1'b0;
  logic [63:0] cp_state_rdata = 64'd0;
  logic        cp_sine_req;
  logic        cp_sine_we;
  logic [7:0]  cp_sine_addr;
  logic [31:0] cp_sine_wdata;
  logic        cp_sine_done   = 1'b0;
  logic [31:0] cp_sine_rdata  = 32'd0;
  logic        cp_bank_req;
  logic [1:0]  cp_bank_lane;
  logic        cp_bank_we;
  logic [7:0]  cp_bank_addr;
  logic [63:0] cp_bank_wdata;
  logic        cp_bank_done   = 1'b0;
  logic [63:0] cp_bank_rdata  = 64'd0;

  mme_control_port dut (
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
    .cp_bank_grant  (),
    .cp_bank_lane   (cp_bank_lane),
    .cp_bank_we     (cp_bank_we),
    .cp_bank_addr   (cp_bank_addr),
    .cp_bank_wdata  (cp_bank_wdata),
    .cp_bank_done   (cp_bank_done),
    .cp_bank_rdata  (cp_bank_rdata)
  );

  // ==========================================================================
  // Memory responders
  // ==========================================================================

  // Each takes a request in some cycle, performs it there, and answers after
  // a random latency, also when the request has been withdrawn meanwhile.
  logic [63:0] state_mem [128];
  logic [31:0] sine_mem  [256];
  logic [63:0] bank_mem  [4][256];
  int unsigned state_writes = 0;
  int unsigned sine_writes  = 0;
  int unsigned bank_writes  = 0;
  int unsigned failures     = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("error at %0.3f ns: %s", $realtime, text);
    end
  endtask

  initial begin
    for (int i = 0; i < 128; i++) begin
      state_mem[i] = {32'hA000_0000 | i, 32'h5000_0000 | i};
    end
    for (int i = 0; i < 256; i++) begin
      sine_mem[i] = 32'h0051_0000 | i;
      for (int l = 0; l < 4; l++) begin
        bank_mem[l][i] = {32'hB000_0000 | (l << 16) | i, 32'hC000_0000 | (l << 16) | i};
      end
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (cp_state_req === 1'b1 && !(cp_state_we && busy[cp_state_addr[6:4]])) begin
        logic [6:0]  address;
        logic [63:0] data;
        address = cp_state_addr;
        if (cp_state_we) begin
          state_mem[address] = cp_state_wdata;
          state_writes++;
        end
        data = state_mem[address];
        repeat (1 + $urandom % 5) @(posedge core_clk);
        #0.1;
        cp_state_done  = 1'b1;
        cp_state_rdata = data;
        @(posedge core_clk);
        #0.1;
        cp_state_done  = 1'b0;
        cp_state_rdata = 64'hDEAD_DEAD_DEAD_DEAD;
      end
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (cp_sine_req === 1'b1) begin
        logic [31:0] data;
        if (cp_sine_we) begin
          sine_mem[cp_sine_addr] = cp_sine_wdata;
          sine_writes++;
        end
        data = sine_mem[cp_sine_addr];
        repeat (1 + $urandom % 3) @(posedge core_clk);
        #0.1;
        cp_sine_done  = 1'b1;
        cp_sine_rdata = data;
        @(posedge core_clk);
        #0.1;
        cp_sine_done  = 1'b0;
        cp_sine_rdata = 32'hDEAD_DEAD;
      end
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (cp_bank_req === 1'b1) begin
        logic [63:0] data;
        if (!shadow_free) begin
          fail("bank request while the shadow bank is not free");
        end
        if (cp_bank_we) begin
          bank_mem[cp_bank_lane][cp_bank_addr] = cp_bank_wdata;
          bank_writes++;
        end
        data = bank_mem[cp_bank_lane][cp_bank_addr];
        repeat (1 + $urandom % 3) @(posedge core_clk);
        #0.1;
        cp_bank_done  = 1'b1;
        cp_bank_rdata = data;
        @(posedge core_clk);
        #0.1;
        cp_bank_done  = 1'b0;
        cp_bank_rdata = 64'hDEAD_DEAD_DEAD_DEAD;
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Acknowledge only for a raised request, and never while a reset has been
  // active for longer than the synchronizer delay.
  int unsigned reset_cycles = 0;
  int unsigned acks         = 0;
  logic        ack_before   = 1'b0;

  always @(posedge ctrl_clk) begin
    if (!core_rst_n || !ctrl_rst_n) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    if (reset_cycles >= 4 && ctrl_ack !== 1'b0) begin
      fail("ctrl_ack not low during reset");
    end
    if (ctrl_ack === 1'b1 && ack_before === 1'b0) begin
      acks++;
      if (ctrl_req !== 1'b1) begin
        fail("ctrl_ack raised without a request");
      end
    end
    ack_before = ctrl_ack;
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  task automatic host_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    int unsigned waited;
    @(posedge ctrl_clk);
    #1;
    ctrl_req   = 1'b1;
    ctrl_write = write;
    ctrl_addr  = addr;
    ctrl_wdata = wdata;
    waited     = 0;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (ctrl_ack !== 1'b1 && waited < 400);
    if (waited >= 400) begin
      fail($sformatf("no acknowledge for address %03h", addr));
    end
    rdata = ctrl_rdata;
    #1;
    ctrl_req   = 1'b0;
    ctrl_write = 1'b0;
    ctrl_addr  = 12'h000;
    ctrl_wdata = 32'h0000_0000;
    waited     = 0;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (ctrl_ack !== 1'b0 && waited < 400);
  endtask

  task automatic host_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    host_access(1'b1, addr, wdata, unused);
  endtask

  task automatic host_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    host_access(1'b0, addr, 32'd0, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read %03h gave %08h, expected %08h", addr, rdata, expected));
    end
  endtask

  // Both resets are 8 ctrl_clk periods unless stated
  task automatic pulse_reset(input logic core, input logic ctrl, input real length);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (ctrl) begin
      ctrl_rst_n = 1'b0;
    end
    #(length);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int unsigned cases = 0;

  // Reset in mid-transfer: the host keeps its request, which must then be
  // performed with the right data and acknowledged exactly once.
  task automatic reset_in_transfer(input logic core, input logic ctrl, input real delay,
                                   input logic write, input int unsigned word);
    logic [31:0] rdata;
    logic [31:0] low;
    logic [31:0] high;
    int unsigned acks_start;
    int unsigned writes_start;
    low        = $urandom;
    high       = $urandom;
    host_write(12'h200 | (word << 1), low);
    acks_start   = acks;
    writes_start = state_writes;
    fork
      begin
        if (write) begin
          host_access(1'b1, 12'h201 | (word << 1), high, rdata);
        end else begin
          host_access(1'b0, 12'h200 | (word << 1), 32'd0, rdata);
        end
      end
      begin
        #(delay);
        pulse_reset(core, ctrl, 80.0);
      end
    join
    if (acks != acks_start + 1) begin
      fail($sformatf("%0d acknowledges for one request", acks - acks_start));
    end
    if (write && (state_writes - writes_start < 1 || state_writes - writes_start > 2)) begin
      fail($sformatf("%0d writes for one request across a reset", state_writes - writes_start));
    end
    if (!write && state_writes != writes_start) begin
      fail("a read request wrote the state store");
    end
    if (write && state_mem[word] !== {high, low}) begin
      fail($sformatf("word %0d holds %016h after a reset in its write", word, state_mem[word]));
    end
    if (!write && rdata !== state_mem[word][31:0]) begin
      fail($sformatf("word %0d read as %08h after a reset in the read", word, rdata));
    end
    cases++;
  endtask

  // An idle host sees nothing when a reset comes and goes
  task automatic reset_while_idle(input logic core, input logic ctrl);
    int unsigned acks_start;
    int unsigned writes_start;
    acks_start   = acks;
    writes_start = state_writes + sine_writes + bank_writes;
    pulse_reset(core, ctrl, 80.0);
    #300;
    if (acks != acks_start || state_writes + sine_writes + bank_writes != writes_start) begin
      fail("activity after a reset of an idle port");
    end
    cases++;
  endtask

  // A request raised while a reset is active waits, and one raised in the
  // first cycle after the reset is performed
  task automatic request_across_reset(input logic core, input logic ctrl, input logic during);
    logic [31:0] rdata;
    int unsigned acks_start;
    acks_start = acks;
    fork
      begin
        if (during) begin
          #30;
        end else begin
          #80;
        end
        host_access(1'b0, 12'h007, 32'd0, rdata);
      end
      begin
        @(posedge ctrl_clk);
        #0.5;
        pulse_reset(core, ctrl, 80.0);
      end
    join
    if (rdata !== {24'd0, 4'(MACHINES), 4'(LANES)} || acks != acks_start + 1) begin
      fail("request across a reset not performed once");
    end
    cases++;
  endtask

  initial begin
    logic [31:0] rdata;
    int          seed;
    seed = 17;
    void'($urandom(seed));

    // Reset at power-up
    #100;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    #50;

    // Registers
    host_expect(12'h007, {24'd0, 4'(MACHINES), 4'(LANES)});
    host_expect(12'h004, 32'h0000_1234);
    host_expect(12'h005, 32'h0000_5678);
    host_expect(12'h006, 32'h0000_0009);
    host_expect(12'h000, 32'h0000_0000);
    host_write(12'h000, 32'h0000_0001);
    host_expect(12'h000, 32'h0000_0001);
    if (probe_enable !== 1'b1) begin
      fail("probe enable not set");
    end
    busy         = 8'hA5;
    swap_pending = 1'b1;
    active_bank  = 1'b1;
    shadow_free  = 1'b0;
    host_expect(12'h003, 32'h0000_00A5);
    host_expect(12'h002, 32'h0000_0003);
    host_expect(12'h001, 32'h0000_0001);
    busy         = 8'h00;
    swap_pending = 1'b0;
    active_bank  = 1'b0;
    shadow_free  = 1'b1;
    host_expect(12'h002, 32'h0000_0004);
    host_expect(12'h0FF, 32'h0000_0000);
    host_expect(12'h300, 32'h0000_0000);
    host_expect(12'h7FF, 32'h0000_0000);

    // Swap request pulse
    fork
      host_write(12'h001, 32'h0000_0001);
      begin
        @(posedge swap_request);
        cases++;
      end
    join
    cases++;

    // Sine table
    host_write(12'h1A5, 32'h1234_5678);
    host_expect(12'h1A5, 32'h1234_5678);
    host_expect(12'h103, 32'h0051_0003);
    if (sine_mem[8'hA5] !== 32'h1234_5678) begin
      fail("sine write lost");
    end

    // State store halves
    host_write(12'h2A6, 32'h0BAD_F00D);
    host_write(12'h2A7, 32'hCAFE_0001);
    if (state_mem[7'h53] !== 64'hCAFE_0001_0BAD_F00D) begin
      fail("state write lost");
    end
    host_expect(12'h2A6, 32'h0BAD_F00D);
    host_expect(12'h2A7, 32'hCAFE_0001);
    host_expect(12'h210, 32'h5000_0008);
    host_expect(12'h211, 32'hA000_0008);

    // Staging register shared by both memories
    host_write(12'h210, 32'h1111_2222);
    host_write(12'hE0B, 32'h3333_4444);
    if (bank_mem[3][8'h05] !== 64'h3333_4444_1111_2222) begin
      fail("bank write with shared staging lost");
    end
    host_expect(12'hE0A, 32'h1111_2222);
    host_expect(12'hE0B, 32'h3333_4444);

    // Bank access waits for the shadow bank
    shadow_free = 1'b0;
    fork
      host_expect(12'h840, 32'hC000_0020);
      begin
        #200;
        if (acks == 0 || ctrl_ack === 1'b1) begin
          fail("bank access did not wait for the shadow bank");
        end
        shadow_free = 1'b1;
      end
    join
    cases++;

    // Write to a busy record waits
    busy = 8'h02;
    host_write(12'h220, 32'h7777_0000);
    fork
      host_write(12'h221, 32'h7777_1111);
      begin
        #300;
        if (state_mem[16] === 64'h7777_1111_7777_0000) begin
          fail("write to a busy record did not wait");
        end
        busy = 8'h00;
      end
    join
    if (state_mem[16] !== 64'h7777_1111_7777_0000) begin
      fail("write to a record lost after its busy bit cleared");
    end
    cases++;

    // Each reset alone and both, in every phase of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 24; step++) begin
        reset_in_transfer(kind != 1, kind != 0, 0.37 + 3.71 * step, step % 2, step % 16);
      end
    end

    // Resets of an idle port
    reset_while_idle(1'b1, 1'b0);
    reset_while_idle(1'b0, 1'b1);
    reset_while_idle(1'b1, 1'b1);

    // Requests during and right after each reset
    for (int kind = 0; kind < 3; kind++) begin
      request_across_reset(kind != 1, kind != 0, 1'b1);
      request_across_reset(kind != 1, kind != 0, 1'b0);
    end

    // CONTROL is cleared by the core reset only
    host_write(12'h000, 32'h0000_0001);
    pulse_reset(1'b0, 1'b1, 80.0);
    #100;
    host_expect(12'h000, 32'h0000_0001);
    pulse_reset(1'b1, 1'b0, 80.0);
    #100;
    host_expect(12'h000, 32'h0000_0000);

    if (failures == 0) begin
      $display("PASS: control handshake, %0d cases, %0d acknowledges", cases, acks);
    end else begin
      $display("FAIL: control handshake, %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: control handshake, watchdog");
    $finish;
  end

endmodule
