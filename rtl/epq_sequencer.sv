// Slot issue for the two passes and the slot descriptors of every stage.
module epq_sequencer (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst,
  input  logic       advance,
  input  logic [1:0] bank_loaded,

  output logic       issue_valid,
  output logic       issue_bank,
  output logic       issue_group,
  output logic [7:0] issue_position,

  output logic       s0_valid,
  output logic       s0_bank,
  output logic [8:0] s0_slot,
  output logic       s0_last,
  output logic       s1_valid,
  output logic       s1_bank,
  output logic [8:0] s1_slot,
  output logic       s2_pass,
  output logic       s3_pass,
  output logic       s6_valid,
  output logic       s6_bank,
  output logic [8:0] s6_slot,
  output logic       s8_valid,
  output logic       s8_last,
  output logic       pipeline_busy
);

  // A slot number is {pass, row[3:0], pair[2:0], group}. The pair counts the
  // positions of one kind within a row, so slot[7:1] is also the anchor number
  // in pass one.

  logic       stage_clk;
  logic       bank_pointer;
  logic [8:0] slot;

  logic [6:0] stage_valid;
  logic [6:0] stage_bank;
  logic [8:0] stage_slot [7];
  logic       stage7_valid;
  logic       stage7_last;
  logic       stage8_valid;
  logic       stage8_last;

  epq_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // ISSUE
  assign issue_valid = bank_loaded[bank_pointer];
  assign issue_bank = bank_pointer;
  assign issue_group = slot[0];
  assign issue_position = {slot[7:4], slot[3:1], slot[8] ^ slot[4]};

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      bank_pointer <= 1'b0;
      slot <= 9'd0;
    end else if (issue_valid) begin
      slot <= slot + 9'd1;
      if (slot == 9'd511)
        bank_pointer <= !bank_pointer;
    end
  end

  // STAGE DESCRIPTORS
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], issue_valid};
      stage7_valid <= stage_valid[6];
      stage8_valid <= stage7_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_bank <= {stage_bank[5:0], bank_pointer};
    stage_slot[0] <= slot;
    for (int stage = 1; stage < 7; stage++)
      stage_slot[stage] <= stage_slot[stage - 1];
    stage7_last <= stage_slot[6] == 9'd511;
    stage8_last <= stage7_last;
  end

  // OUTPUTS
  assign s0_valid = stage_valid[0];
  assign s0_bank = stage_bank[0];
  assign s0_slot = stage_slot[0];
  assign s0_last = stage_slot[0] == 9'd511;
  assign s1_valid = stage_valid[1];
  assign s1_bank = stage_bank[1];
  assign s1_slot = stage_slot[1];
  assign s2_pass = stage_slot[2][8];
  assign s3_pass = stage_slot[3][8];
  assign s6_valid = stage_valid[6];
  assign s6_bank = stage_bank[6];
  assign s6_slot = stage_slot[6];
  assign s8_valid = stage8_valid;
  assign s8_last = stage8_last;
  assign pipeline_busy = |stage_valid || stage7_valid || stage8_valid;

endmodule
