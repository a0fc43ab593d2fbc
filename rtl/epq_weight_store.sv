// Context weight macro, the octet's weight registers and their APB access.
module epq_weight_store (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic             advance,

  input  logic             s0_group,
  input  logic             s1_valid,
  input  logic             s1_bank,
  input  logic [8:0]       s1_slot,
  input  logic [1:0][4:0]  bank_octet,

  input  logic             weight_write,
  input  logic             weight_read,
  input  logic [5:0]       weight_word,
  input  logic [255:0]     weight_wdata,
  output logic [255:0]     weight_rdata,

  output logic [255:0]     weights          // stage 2, group of the slot
);

  logic          stage_clk;
  logic          group0_clk;
  logic          group1_clk;
  logic          operand_clk;
  logic          fetch;
  logic          host_access;
  logic          macro_enable;
  logic [5:0]    macro_address;
  logic [255:0]  macro_word;
  logic          fetch_pending;
  logic          fetch_group;
  logic          readback_pending;
  logic          operand_group;         // local copy of the stage-1 group for the operand select
  logic [255:0]  group0_weights;
  logic [255:0]  group1_weights;

  epq_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // MACRO ACCESS
  // The tile's two words are read on its first two slots at stage 1 and land
  // a slot later, after the previous tile's last slot has taken its weights.
  // The host port is used only while the engine is idle.
  assign fetch = s1_valid && !s1_slot[8] && s1_slot[7:1] == 7'd0;
  assign host_access = weight_write || weight_read;
  assign macro_enable = (advance && fetch) || host_access;
  assign macro_address = host_access ? weight_word : {bank_octet[s1_bank], s1_slot[0]};

  epq_sram_64x256 u_weight (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (weight_write),
    .address    (macro_address),
    .write_data (weight_wdata),
    .read_data  (macro_word)
  );

  always_ff @(posedge stage_clk) begin
    if (rst)
      fetch_pending <= 1'b0;
    else
      fetch_pending <= fetch;
  end

  always_ff @(posedge stage_clk) begin
    fetch_group <= s1_slot[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      readback_pending <= 1'b0;
    else
      readback_pending <= weight_read;
  end

  // WEIGHT REGISTERS
  // A host read lands in the group-0 register, which every tile reloads
  // before pass two.
  epq_clock_gate u_group0_gate (
    .clk       (clk),
    .enable    ((advance && fetch_pending && !fetch_group) || readback_pending),
    .scan_en   (scan_en),
    .gated_clk (group0_clk)
  );

  epq_clock_gate u_group1_gate (
    .clk       (clk),
    .enable    (advance && fetch_pending && fetch_group),
    .scan_en   (scan_en),
    .gated_clk (group1_clk)
  );

  always_ff @(posedge group0_clk) begin
    group0_weights <= macro_word;
  end

  always_ff @(posedge group1_clk) begin
    group1_weights <= macro_word;
  end

  assign weight_rdata = group0_weights;

  // OPERANDS
  // The group select is registered so that the multipliers have their stage
  // to themselves.
  always_ff @(posedge stage_clk) begin
    operand_group <= s0_group;
  end

  // The weights feed only the context multipliers, whose products pass one
  // discards, so they hold through pass one.
  epq_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (advance && s1_slot[8]),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    weights <= operand_group ? group1_weights : group0_weights;
  end

  // CHECKS
  host_only_when_idle: assert property (@(posedge clk) disable iff (rst)
    !(host_access && (s1_valid || fetch_pending)));

endmodule
