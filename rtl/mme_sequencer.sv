// ============================================================================
// mme_sequencer.sv : admission, record reads, state store arbitration
// ============================================================================

module mme_sequencer
  import mme_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Candidate from the solver port
  input  logic        cand_valid,
  input  logic [3:0]  cand_machine,
  input  logic [95:0] cand_volt,
  output logic        cand_take,
  output logic        admit_allow,
  input  logic        step,

  // Admission strobe to the shaft link
  output logic        admit_valid,
  output logic [2:0]  admit_machine,

  // Start bus
  output logic        start_valid,
  output logic [2:0]  start_machine,
  output logic        start_bank,
  output logic [1:0]  start_ctx,
  output logic        start_parity,
  output logic [95:0] start_volt,

  // Record bus
  output logic        rec_valid,
  output logic [1:0]  rec_ctx,
  output logic [3:0]  rec_word,
  output logic [63:0] rec_data,

  // LU array
  input  logic [2:0]  ctx_busy,
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [2:0]  wb_machine,
  input  logic [3:0]  wb_word,
  input  logic [63:0] wb_data,
  input  logic        wb_last,

  // Lanes
  input  logic        lanes_done,
  input  logic        lanes_done_bank,

  // Control port
  input  logic        cp_state_req,
  input  logic        cp_state_we,
  input  logic [6:0]  cp_state_addr,
  input  logic [63:0] cp_state_wdata,
  output logic        cp_state_done,
  output logic [63:0] cp_state_rdata,
  input  logic        cp_bank_req,
  input  logic        cp_bank_grant,
  input  logic        swap_request,
  output logic        active_bank,
  output logic        swap_pending,
  output logic        shadow_free,
  output logic [7:0]  busy,
  output logic [31:0] steps,
  output logic [31:0] admitted,
  output logic [31:0] dropped
);

  localparam int READS          = 14;
  localparam int SPACING_WIDTH  = $clog2(MACHINE_CYCLES);
  localparam logic [SPACING_WIDTH-1:0] SPACING_ADMIT = SPACING_WIDTH'(MACHINE_CYCLES - 1);
  localparam logic [SPACING_WIDTH-1:0] SPACING_READY = SPACING_WIDTH'(MACHINE_CYCLES - 3);

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  logic [SPACING_WIDTH-1:0] since_admit;
  logic [1:0]               ctx_pointer;
  logic                     cand_in_range;
  logic                     spacing_done;
  logic                     context_free;
  logic                     record_free;
  logic                     admit;
  logic                     drop;
  logic                     swap_now;
  logic                     admit_bank;

  assign cand_in_range = ({1'b0, cand_machine} < 5'(MACHINES));
  assign spacing_done  = (since_admit == SPACING_ADMIT);
  assign context_free  = ~ctx_busy[ctx_pointer];
  assign record_free   = ~busy[cand_machine[2:0]];

  assign admit     = ~rst & cand_valid & cand_in_range & spacing_done & context_free & record_free;
  assign drop      = ~rst & cand_valid & ~cand_in_range;
  assign cand_take = admit | drop;

  assign admit_valid   = admit;
  assign admit_machine = cand_machine[2:0];

  // A transfer presented in the next cycle is admitted two cycles later
  assign admit_allow = ~rst & ~admit & (since_admit >= SPACING_READY) & context_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_admit <= SPACING_ADMIT;
    end else if (admit) begin
      since_admit <= '0;
    end else if (!spacing_done) begin
      since_admit <= since_admit + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_pointer <= 2'd0;
    end else if (admit) begin
      ctx_pointer <= (ctx_pointer == 2'(CONTEXTS - 1)) ? 2'd0 : ctx_pointer + 2'd1;
    end
  end

  // Start bus
  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      start_machine <= cand_machine[2:0];
      start_bank    <= admit_bank;
      start_ctx     <= ctx_pointer;
      start_parity  <= admitted[0];
      start_volt    <= cand_volt;
    end
  end

  // --------------------------------------------------------------------------
  // Bank select and swap
  // --------------------------------------------------------------------------

  logic [1:0] readers_bank0;
  logic [1:0] readers_bank1;
  logic [1:0] readers_bank0_next;
  logic [1:0] readers_bank1_next;
  logic       active_bank_next;

  // A swap waits while a control access to a bank is in progress, from the
  // cycle in which it is granted, so the access never lands in the bank that
  // becomes active.
  assign swap_now         = step & swap_pending & shadow_free & ~cp_bank_req & ~cp_bank_grant;
  assign active_bank_next = active_bank ^ swap_now;
  assign admit_bank       = active_bank_next;

  always_comb begin
    readers_bank0_next = readers_bank0;
    readers_bank1_next = readers_bank1;
    if (admit && !admit_bank) begin
      readers_bank0_next = readers_bank0_next + 2'd1;
    end
    if (admit && admit_bank) begin
      readers_bank1_next = readers_bank1_next + 2'd1;
    end
    if (lanes_done && !lanes_done_bank && readers_bank0 != 2'd0) begin
      readers_bank0_next = readers_bank0_next - 2'd1;
    end
    if (lanes_done && lanes_done_bank && readers_bank1 != 2'd0) begin
      readers_bank1_next = readers_bank1_next - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank   <= 1'b0;
      swap_pending  <= 1'b0;
      shadow_free   <= 1'b1;
      readers_bank0 <= 2'd0;
      readers_bank1 <= 2'd0;
    end else begin
      active_bank   <= active_bank_next;
      swap_pending  <= (swap_pending & ~swap_now) | swap_request;
      shadow_free   <= active_bank_next ? (readers_bank0_next == 2'd0) : (readers_bank1_next == 2'd0);
      readers_bank0 <= readers_bank0_next;
      readers_bank1 <= readers_bank1_next;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      steps    <= '0;
      admitted <= '0;
      dropped  <= '0;
    end else begin
      if (step) begin
        steps <= steps + 32'd1;
      end
      if (admit) begin
        admitted <= admitted + 32'd1;
      end
      if (drop) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record read sequence
  // --------------------------------------------------------------------------

  logic       read_active;
  logic       read_active_next;
  logic [3:0] read_index;
  logic [3:0] read_word;
  logic [3:0] read_address_word;

  always_comb begin
    read_active_next = read_active;
    if (admit) begin
      read_active_next = 1'b1;
    end else if (read_active && read_index == 4'(READS - 1)) begin
      read_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_index  <= 4'd0;
    end else begin
      read_active <= read_active_next;
      if (admit) begin
        read_index <= 4'd0;
      end else if (read_active) begin
        read_index <= read_index + 4'd1;
      end
    end
  end

  // Word order 9, harmonic set, 11, 0 to 7, 10, 12, 13
  always_comb begin
    case (read_index)
      4'd0:    read_word = 4'(REC_I1);
      4'd1:    read_word = 4'(REC_HSET);
      4'd2:    read_word = 4'(REC_RK);
      4'd11:   read_word = 4'(REC_W);
      4'd12:   read_word = 4'(REC_PKT);
      4'd13:   read_word = 4'(REC_DTJB);
      default: read_word = read_index - 4'd3;
    endcase
  end

  assign read_address_word = (read_index == 4'd1) ? {3'b111, start_bank} : read_word;

  // --------------------------------------------------------------------------
  // State store arbitration
  // --------------------------------------------------------------------------

  logic        wb_accept;
  logic        cp_inflight;
  logic        cp_grant;
  logic        store_req;
  logic        store_we;
  logic [6:0]  store_addr;
  logic [63:0] store_wdata;
  logic [63:0] store_rdata;
  logic [2:0]  engine_pipe;
  logic [2:0]  cp_pipe;
  logic [3:0]  word_pipe [3];

  assign wb_accept = wb_valid & wb_ready;
  assign cp_grant  = cp_state_req & ~cp_inflight & ~read_active & ~wb_accept
                   & (~cp_state_we | ~busy[cp_state_addr[6:4]]);

  assign store_req   = read_active | wb_accept | cp_grant;
  assign store_we    = ~read_active & (wb_accept | cp_state_we);
  assign store_wdata = wb_accept ? wb_data : cp_state_wdata;

  always_comb begin
    if (read_active) begin
      store_addr = {start_machine, read_address_word};
    end else if (wb_accept) begin
      store_addr = {wb_machine, wb_word};
    end else begin
      store_addr = cp_state_addr;
    end
  end

  // Write-backs are refused in every cycle of the read sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_ready <= 1'b0;
    end else begin
      wb_ready <= ~read_active_next;
    end
  end

  mme_sram_state u_state (
    .clk   (clk),
    .rst   (rst),
    .req   (store_req),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // Read results three cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_pipe <= 3'd0;
      cp_pipe     <= 3'd0;
      cp_inflight <= 1'b0;
    end else begin
      engine_pipe <= {engine_pipe[1:0], read_active};
      cp_pipe     <= {cp_pipe[1:0], cp_grant};
      cp_inflight <= (cp_inflight & ~cp_pipe[2]) | cp_grant;
    end
  end

  always_ff @(posedge clk) begin
    word_pipe[0] <= read_word;
    word_pipe[1] <= word_pipe[0];
    word_pipe[2] <= word_pipe[1];
  end

  assign rec_valid      = engine_pipe[2];
  assign rec_ctx        = start_ctx;
  assign rec_word       = word_pipe[2];
  assign rec_data       = store_rdata;
  assign cp_state_done  = cp_pipe[2];
  assign cp_state_rdata = store_rdata;

  // --------------------------------------------------------------------------
  // Busy records
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 8'd0;
    end else begin
      for (int m = 0; m < MACHINES; m++) begin
        if (admit && cand_machine[2:0] == 3'(m)) begin
          busy[m] <= 1'b1;
        end else if (wb_accept && wb_last && wb_machine == 3'(m)) begin
          busy[m] <= 1'b0;
        end
      end
    end
  end

endmodule
