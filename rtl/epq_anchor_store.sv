// Anchor banks and the pass-two neighbor window.
module epq_anchor_store #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst,
  input  logic                 advance,

  input  logic                 s0_valid,
  input  logic                 s0_bank,
  input  logic [8:0]           s0_slot,
  input  logic                 s1_valid,
  input  logic                 s6_valid,
  input  logic                 s6_bank,
  input  logic [8:0]           s6_slot,
  input  logic [LANES*8-1:0]   lane_anchor,     // stage 6

  output logic [LANES*32-1:0]  neighbors        // stage 2, {east, west, south, north} a lane, zero outside the tile
);

  // The window is a 24-word shift register over three anchor rows in raster
  // order, so the north, current and south words of a column always sit at
  // words 0, 8 and 16. Each column step of pass two shifts in the word two
  // rows down, and pass one shifts in rows 0 and 1.

  logic               stage_clk;
  logic               window_clk;
  logic               next_word_clk;
  logic               low_half_clk;
  logic               operand_clk;

  logic               anchor_write;
  logic               fill_read;
  logic               row_read;
  logic [6:0]         fill_number;
  logic [3:0]         row_ahead;
  logic               read_pending;
  logic               read_macro;
  logic               fill_pending;
  logic               fill_shift;
  logic               column_shift;
  logic               low_half_load;

  logic [1:0][63:0]   macro_word;
  logic [63:0]        next_word;
  logic [31:0]        low_half;
  logic [23:0][63:0]  window;

  logic [8:0]         operand_slot;      // local copy of the stage-1 slot
  logic [3:0]         row;
  logic [2:0]         column;
  logic               group;
  logic               north_inside;
  logic               south_inside;
  logic               west_inside;
  logic               east_inside;
  logic [63:0]        north_word;
  logic [63:0]        south_word;
  logic [63:0]        west_word;
  logic [63:0]        east_word;

  epq_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // PORT SCHEDULE
  // Pass one writes on group-1 slots at stage 6 and fills the window on the
  // group-0 slots between them. Pass-two reads run on group-0 slots at stage
  // 0, which never meet a pass-one write of the same tile.
  assign fill_number = s6_slot[7:1];
  assign anchor_write = s6_valid && !s6_slot[8] && s6_slot[0];
  assign fill_read = s6_valid && !s6_slot[8] && !s6_slot[0] &&
                     fill_number != 7'd0 && fill_number <= 7'd16;
  assign row_read = s0_valid && s0_slot[8] && !s0_slot[0] && s0_slot[7:4] <= 4'd13;
  assign row_ahead = s0_slot[7:4] + 4'd2;

  // MACROS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       writing;
    logic       filling;
    logic       fetching;
    logic [6:0] address;

    assign writing = advance && anchor_write && s6_bank == bank;
    assign filling = advance && fill_read && s6_bank == bank;
    assign fetching = advance && row_read && s0_bank == bank;

    always_comb begin
      if (writing)
        address = fill_number;
      else if (filling)
        address = fill_number - 7'd1;
      else
        address = {row_ahead, s0_slot[3:1]};
    end

    epq_sram_128x64 u_anchor (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (writing || filling || fetching),
      .write      (writing),
      .address    (address),
      .write_data ({lane_anchor, low_half}),
      .read_data  (macro_word[bank])
    );

    single_access: assert property (@(posedge clk) disable iff (rst)
      !(writing && filling) && !(writing && fetching) && !(filling && fetching));
  end

  // GROUP-0 HALF OF THE ANCHOR WORD
  assign low_half_load = advance && s6_valid && !s6_slot[8] && !s6_slot[0];

  epq_clock_gate u_low_half_gate (
    .clk       (clk),
    .enable    (low_half_load),
    .scan_en   (scan_en),
    .gated_clk (low_half_clk)
  );

  always_ff @(posedge low_half_clk) begin
    low_half <= lane_anchor;
  end

  // READ RETURN
  // A read word is parked one slot before it is shifted in, because a write
  // to the same macro may follow the read at once.
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      fill_pending <= 1'b0;
      fill_shift <= 1'b0;
    end else begin
      read_pending <= fill_read || row_read;
      fill_pending <= fill_read;
      fill_shift <= fill_pending;
    end
  end

  always_ff @(posedge stage_clk) begin
    read_macro <= fill_read ? s6_bank : s0_bank;
  end

  epq_clock_gate u_next_word_gate (
    .clk       (clk),
    .enable    (advance && read_pending),
    .scan_en   (scan_en),
    .gated_clk (next_word_clk)
  );

  always_ff @(posedge next_word_clk) begin
    next_word <= macro_word[read_macro];
  end

  // STAGE-1 SLOT
  // The operand select fans out to every operand bit, so it has its own copy
  // of the slot rather than the sequencer's.
  always_ff @(posedge stage_clk) begin
    operand_slot <= s0_slot;
  end

  // WINDOW
  assign column_shift = s1_valid && operand_slot[8] && operand_slot[0];

  epq_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (advance && (fill_shift || column_shift)),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int word = 0; word < 23; word++)
      window[word] <= window[word + 1];
    window[23] <= next_word;
  end

  // OPERAND SELECT
  assign row = operand_slot[7:4];
  assign column = operand_slot[3:1];
  assign group = operand_slot[0];

  assign north_inside = row != 4'd0;
  assign south_inside = row != 4'd15;
  assign west_inside = !(row[0] && column == 3'd0);
  assign east_inside = !(!row[0] && column == 3'd7);

  assign north_word = window[0];
  assign south_word = window[16];
  assign west_word = row[0] ? window[7] : window[8];
  assign east_word = row[0] ? window[8] : window[9];

  // The neighbors feed only the context multipliers, whose products pass
  // one discards. They hold through pass one, so that the multipliers do not
  // switch (half of the logic power in the workload of run release-5).
  epq_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (advance && operand_slot[8]),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      neighbors[32*lane +: 8] <= north_inside ? north_word[32*group + 8*lane +: 8] : 8'd0;
      neighbors[32*lane + 8 +: 8] <= south_inside ? south_word[32*group + 8*lane +: 8] : 8'd0;
      neighbors[32*lane + 16 +: 8] <= west_inside ? west_word[32*group + 8*lane +: 8] : 8'd0;
      neighbors[32*lane + 24 +: 8] <= east_inside ? east_word[32*group + 8*lane +: 8] : 8'd0;
    end
  end

endmodule
