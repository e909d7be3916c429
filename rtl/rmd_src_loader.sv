// Source loader. Beats go through one register stage into the source banks,
// four banks per beat, and each CTU takes the next free window slot (32 with
// eight banks, 16 with four) on its first beat. src_ready is computed a cycle
// ahead from the beat count and the slots in use, so an accepted beat is always
// written at once and no skid storage is needed. Complete CTUs wait in slot
// order until the sequencer pops them.
module rmd_src_loader
  import rmd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,

  input  logic                          src_valid,
  output logic                          src_ready,
  input  logic [127:0]                  src_data,
  input  logic                          src_sof,
  input  logic [5:0]                    src_qp,

  input  logic                          cfg_req,

  output logic [SOURCE_BANKS-1:0]       bank_wr_en,
  output logic [SOURCE_BANKS-1:0][7:0]  bank_wr_addr,
  output logic [SOURCE_BANKS-1:0][31:0] bank_wr_data,

  output logic                          ctu_valid,
  input  logic                          ctu_pop,
  output logic [SLOT_BITS-1:0]          ctu_slot,
  output logic                          ctu_sof,
  output logic [5:0]                    ctu_qp,
  output logic                          ctu_cfg_tag,
  input  logic                          slot_release
);

  localparam int SLOTS = WINDOW_SLOTS;
  localparam int COUNT_BITS = SLOT_BITS + 1;
  localparam logic [5:0] QP_MAX = 6'd51;

  logic                  gated_clk;
  logic                  src_ready_q;
  logic                  settled;
  logic                  take;
  logic                  keep;
  logic                  ctu_begin;
  logic                  ctu_end;
  logic                  tag_now;
  logic                  dropping;
  logic                  request_tagged;
  logic [3:0]            row;
  logic [SLOT_BITS-1:0]  load_slot;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [COUNT_BITS-1:0] used;
  logic [COUNT_BITS-1:0] used_next;
  logic [COUNT_BITS-1:0] waiting;
  logic [5:0]            qp_clipped;
  logic                  ready_next;

  logic                    write_last;
  logic [SOURCE_BANKS-1:0] beat_banks;
  logic [SOURCE_BANKS-1:0] write_en;
  logic [3:0][7:0]         write_addr;
  logic [3:0][31:0]        write_data;

  logic [SLOTS-1:0]      slot_sof;
  logic [SLOTS-1:0]      slot_tag;
  logic [SLOTS-1:0][5:0] slot_qp;

  // Beat classification
  assign take       = src_valid & src_ready_q;
  assign keep       = take & (~dropping | src_sof);
  assign ctu_begin  = keep & (row == 4'd0);
  assign ctu_end    = keep & (row == 4'd15);
  assign tag_now    = ctu_begin & src_sof & cfg_req & ~request_tagged;
  assign qp_clipped = (src_qp > QP_MAX) ? QP_MAX : src_qp;

  // Wake-up and root clock gate. The gate is also open in reset, so that a
  // simulation that starts in reset still clocks the reset into every flop.
  logic wake;

  assign wake = take | ctu_pop | slot_release | (|write_en) | (request_tagged & ~cfg_req)
              | ~rst_n;

  rmd_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // Ready for the next cycle. It falls only where the next beat would open a CTU
  // and all slots are taken, because beats 1 to 15 already own their slot.
  assign used_next  = used + COUNT_BITS'(ctu_begin) - COUNT_BITS'(slot_release);
  assign ready_next = ~(used_next[SLOT_BITS] & (ctu_end | ((row == 4'd0) & ~keep)));

  // After a core reset, ready waits a cycle more, so that the request
  // synchronizer has sampled the ring through both flops before the first
  // src_sof can be tagged. A pending update is then never missed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled     <= 1'b0;
      src_ready_q <= 1'b0;
    end else begin
      settled     <= 1'b1;
      src_ready_q <= ready_next & settled;
    end
  end

  assign src_ready = src_ready_q;

  // Beat count, slots and tag
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping       <= 1'b1;
      row            <= 4'd0;
      load_slot      <= '0;
      used           <= '0;
      request_tagged <= 1'b0;
    end else begin
      if (take && src_sof) begin
        dropping <= 1'b0;
      end
      if (keep) begin
        row <= row + 4'd1;
      end
      if (ctu_end) begin
        load_slot <= load_slot + 1'b1;
      end
      used           <= used_next;
      request_tagged <= cfg_req & (request_tagged | tag_now);
    end
  end

  // Write stage
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en   <= '0;
      write_last <= 1'b0;
    end else begin
      write_en   <= keep ? beat_banks : '0;
      write_last <= ctu_end;
    end
  end

  if (SATD_LANES == 1) begin : g_bank_map
    // Word column c of row r goes to bank (r + c) mod 4 at slot*16 + r, so
    // every beat writes all four banks and bank b takes column b - r. The
    // address is the same for all four, but each bank keeps its own register,
    // which is placed at that bank's pins.
    assign beat_banks = '1;

    logic [3:0][1:0] bank_column;

    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_column[bank] = 2'(bank) - row[1:0];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (keep) begin
        for (int bank = 0; bank < 4; bank++) begin
          write_addr[bank] <= {load_slot, row};
          write_data[bank] <= src_data[32*bank_column[bank] +: 32];
        end
      end
    end

    assign bank_wr_en   = write_en;
    assign bank_wr_addr = write_addr;
    assign bank_wr_data = write_data;
  end else begin : g_bank_map
    // Banks 2k and 2k+1 never take a word in the same beat, so they share one
    // address and data register. Pair k takes word column c = {j[0], j[1]} with
    // j = (k - row[2:1]) mod 4, which inverts the bank offset 4*(c & 1) + 2*(c >> 1).
    assign beat_banks = row[0] ? 8'hAA : 8'h55;

    logic [3:0][1:0] pair_column;

    always_comb begin
      for (int pair = 0; pair < 4; pair++) begin
        logic [1:0] j;
        j = 2'(pair) - row[2:1];
        pair_column[pair] = {j[0], j[1]};
      end
    end

    always_ff @(posedge gated_clk) begin
      if (keep) begin
        for (int pair = 0; pair < 4; pair++) begin
          write_addr[pair] <= {load_slot, row[3], pair_column[pair]};
          write_data[pair] <= src_data[32*pair_column[pair] +: 32];
        end
      end
    end

    always_comb begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_wr_en[bank]   = write_en[bank];
        bank_wr_addr[bank] = write_addr[bank / 2];
        bank_wr_data[bank] = write_data[bank / 2];
      end
    end
  end

  // CTU descriptors by slot
  always_ff @(posedge gated_clk) begin
    if (ctu_begin) begin
      slot_sof[load_slot] <= src_sof;
      slot_qp[load_slot]  <= qp_clipped;
    end
  end

  // A request withdrawn by a ring reset takes its tag along, so that a later
  // request cannot switch tables at the CTU tagged for the earlier one
  always_ff @(posedge gated_clk) begin
    if (request_tagged && !cfg_req) begin
      slot_tag <= '0;
    end else if (ctu_begin) begin
      slot_tag[load_slot] <= tag_now;
    end
  end

  // CTU queue. A CTU counts as waiting from the cycle after its last bank write.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting   <= '0;
      head_slot <= '0;
    end else begin
      waiting <= waiting + COUNT_BITS'(write_last) - COUNT_BITS'(ctu_pop);
      if (ctu_pop) begin
        head_slot <= head_slot + 1'b1;
      end
    end
  end

  assign ctu_valid   = (waiting != '0);
  assign ctu_slot    = head_slot;
  assign ctu_sof     = slot_sof[head_slot];
  assign ctu_qp      = slot_qp[head_slot];
  assign ctu_cfg_tag = slot_tag[head_slot];

`ifndef SYNTHESIS
  // Slots held by popped CTUs that are not yet released
  logic [COUNT_BITS-1:0] loading;
  logic [COUNT_BITS-1:0] popped;

  assign loading = COUNT_BITS'((row != 4'd0) | write_last);
  assign popped  = used - waiting - loading;

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) ctu_pop |-> ctu_valid)
    else $error("ctu_pop without a waiting CTU");
  assert property (@(posedge clk) disable iff (!rst_n) slot_release |-> popped != '0)
    else $error("slot_release without a popped slot");
  assert property (@(posedge clk) disable iff (!rst_n) ctu_begin |-> used < COUNT_BITS'(SLOTS))
    else $error("CTU started with no free slot");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
