// Entropy-parameter quantization engine for one latent tile stream.
module gherla_epq #(
  parameter int LANES = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  input  logic                 npu_tvalid,
  output logic                 npu_tready,
  input  logic [127:0]         npu_tdata,
  input  logic                 npu_tlast,

  output logic                 cdr_valid,
  input  logic                 cdr_ready,
  output logic [LANES*48-1:0]  cdr_data,
  output logic                 cdr_last,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 irq,

  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  // RESETS
  logic core_rst_port;
  logic core_rst;
  logic apb_rst_port;
  logic apb_rst;

  epq_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_port    (core_rst_port),
    .rst_logic   (core_rst)
  );

  epq_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .rst_port    (apb_rst_port),
    .rst_logic   (apb_rst)
  );

  // APB AND REGISTERS
  logic          request;
  logic [11:0]   request_addr;
  logic          request_write;
  logic [31:0]   request_wdata;
  logic          acknowledge;
  logic [31:0]   acknowledge_rdata;
  logic          acknowledge_err;
  logic          irq_core;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]    channels;         // a multiple of 8
  /* verilator lint_on UNUSEDSIGNAL */
  logic          restart;
  logic [4:0]    restart_octet;
  logic          restart_discard;
  logic          stop;
  logic [1:0]    loader_state;
  logic          stop_pending;
  logic [4:0]    next_octet;
  logic          engine_busy;
  logic          tile_done;
  logic          frame_error;
  logic          halt_entered;
  logic          tile_dropped;

  logic          table_write;
  logic          table_read;
  logic [8:0]    table_word;
  logic [1:0]    table_lane;
  logic [127:0]  table_wdata;
  logic [127:0]  table_rdata;
  logic          weight_write;
  logic          weight_read;
  logic [5:0]    weight_word;
  logic [255:0]  weight_wdata;
  logic [255:0]  weight_rdata;

  epq_apb_slave u_apb_slave (
    .clk       (apb_clk),
    .rst_port  (apb_rst_port),
    .rst_logic (apb_rst),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .req       (request),
    .req_addr  (request_addr),
    .req_write (request_write),
    .req_wdata (request_wdata),
    .ack       (acknowledge),
    .ack_rdata (acknowledge_rdata),
    .ack_err   (acknowledge_err),
    .irq_core  (irq_core),
    .irq       (irq)
  );

  epq_regfile u_regfile (
    .clk             (core_clk),
    .rst_port        (core_rst_port),
    .rst_logic       (core_rst),
    .scan_en         (scan_en),
    .req             (request),
    .req_addr        (request_addr),
    .req_write       (request_write),
    .req_wdata       (request_wdata),
    .ack             (acknowledge),
    .ack_rdata       (acknowledge_rdata),
    .ack_err         (acknowledge_err),
    .irq_core        (irq_core),
    .channels        (channels),
    .restart         (restart),
    .restart_octet   (restart_octet),
    .restart_discard (restart_discard),
    .stop            (stop),
    .loader_state    (loader_state),
    .stop_pending    (stop_pending),
    .next_octet      (next_octet),
    .engine_busy     (engine_busy),
    .tile_done       (tile_done),
    .frame_error     (frame_error),
    .halt_entered    (halt_entered),
    .tile_dropped    (tile_dropped),
    .table_write     (table_write),
    .table_read      (table_read),
    .table_word      (table_word),
    .table_lane      (table_lane),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .weight_write    (weight_write),
    .weight_read     (weight_read),
    .weight_word     (weight_word),
    .weight_wdata    (weight_wdata),
    .weight_rdata    (weight_rdata)
  );

  // STALL
  logic stall;
  logic advance;

  assign advance = !stall;

  // LOADER AND TILE BUFFER
  logic          write_valid;
  logic          write_bank;
  logic [7:0]    write_position;
  logic          write_group;
  logic [127:0]  write_data;
  logic          commit;
  logic [4:0]    commit_octet;
  logic [1:0]    bank_loaded;
  logic [1:0][4:0] bank_octet;
  logic [127:0]  tile_data;

  epq_npu_rx u_npu_rx (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .rst_port        (core_rst_port),
    .rst_logic       (core_rst),
    .npu_tvalid      (npu_tvalid),
    .npu_tready      (npu_tready),
    .npu_tdata       (npu_tdata),
    .npu_tlast       (npu_tlast),
    .octet_count     (channels[8:3]),
    .restart         (restart),
    .restart_octet   (restart_octet),
    .restart_discard (restart_discard),
    .stop            (stop),
    .loader_state    (loader_state),
    .stop_pending    (stop_pending),
    .next_octet      (next_octet),
    .frame_error     (frame_error),
    .halt_entered    (halt_entered),
    .tile_dropped    (tile_dropped),
    .bank_loaded     (bank_loaded),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_position  (write_position),
    .write_group     (write_group),
    .write_data      (write_data),
    .commit          (commit),
    .commit_octet    (commit_octet)
  );

  // SEQUENCER
  logic          issue_valid;
  logic          issue_bank;
  logic          issue_group;
  logic [7:0]    issue_position;
  logic          s0_valid;
  logic          s0_bank;
  logic [8:0]    s0_slot;
  logic          s0_last;
  logic          s1_valid;
  logic          s1_bank;
  logic [8:0]    s1_slot;
  logic          s2_pass;
  logic          s3_pass;
  logic          s6_valid;
  logic          s6_bank;
  logic [8:0]    s6_slot;
  logic          s8_valid;
  logic          s8_last;
  logic          pipeline_busy;

  epq_sequencer u_sequencer (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .rst            (core_rst),
    .advance        (advance),
    .bank_loaded    (bank_loaded),
    .issue_valid    (issue_valid),
    .issue_bank     (issue_bank),
    .issue_group    (issue_group),
    .issue_position (issue_position),
    .s0_valid       (s0_valid),
    .s0_bank        (s0_bank),
    .s0_slot        (s0_slot),
    .s0_last        (s0_last),
    .s1_valid       (s1_valid),
    .s1_bank        (s1_bank),
    .s1_slot        (s1_slot),
    .s2_pass        (s2_pass),
    .s3_pass        (s3_pass),
    .s6_valid       (s6_valid),
    .s6_bank        (s6_bank),
    .s6_slot        (s6_slot),
    .s8_valid       (s8_valid),
    .s8_last        (s8_last),
    .pipeline_busy  (pipeline_busy)
  );

  epq_tile_buffer u_tile_buffer (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .rst            (core_rst),
    .advance        (advance),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_position (write_position),
    .write_group    (write_group),
    .write_data     (write_data),
    .commit         (commit),
    .commit_octet   (commit_octet),
    .issue_valid    (issue_valid),
    .issue_bank     (issue_bank),
    .issue_group    (issue_group),
    .issue_position (issue_position),
    .s0_valid       (s0_valid),
    .s0_bank        (s0_bank),
    .s0_last        (s0_last),
    .bank_loaded    (bank_loaded),
    .bank_octet     (bank_octet),
    .tile_data      (tile_data)
  );

  // CONTEXT
  logic [LANES*8-1:0]   lane_anchor;
  logic [LANES*32-1:0]  neighbors;
  logic [LANES*64-1:0]  weights;
  logic [LANES*14-1:0]  context_mean;
  logic [LANES*14-1:0]  context_scale;

  epq_anchor_store #(
    .LANES (LANES)
  ) u_anchor_store (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .rst         (core_rst),
    .advance     (advance),
    .s0_valid    (s0_valid),
    .s0_bank     (s0_bank),
    .s0_slot     (s0_slot),
    .s1_valid    (s1_valid),
    .s6_valid    (s6_valid),
    .s6_bank     (s6_bank),
    .s6_slot     (s6_slot),
    .lane_anchor (lane_anchor),
    .neighbors   (neighbors)
  );

  epq_weight_store u_weight_store (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .rst          (core_rst),
    .advance      (advance),
    .s0_group     (s0_slot[0]),
    .s1_valid     (s1_valid),
    .s1_bank      (s1_bank),
    .s1_slot      (s1_slot),
    .bank_octet   (bank_octet),
    .weight_write (weight_write),
    .weight_read  (weight_read),
    .weight_word  (weight_word),
    .weight_wdata (weight_wdata),
    .weight_rdata (weight_rdata),
    .weights      (weights)
  );

  epq_context_mac #(
    .LANES (LANES)
  ) u_context_mac (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .advance       (advance),
    .neighbors     (neighbors),
    .weights       (weights),
    .operand_pass  (s2_pass),
    .pass_two      (s3_pass),
    .context_mean  (context_mean),
    .context_scale (context_scale)
  );

  // LANES
  logic [LANES-1:0][127:0] cdf_word0;
  logic [LANES-1:0][127:0] cdf_word1;
  logic [LANES*48-1:0]  lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] cdf_address;
    logic       cdf_macro;

    epq_quant_lane u_quant_lane (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .advance       (advance),
      .tile_lane     ({tile_data[96 + 8*lane +: 8], tile_data[64 + 8*lane +: 8], tile_data[16*lane +: 16]}),
      .context_mean  (context_mean[14*lane +: 14]),
      .context_scale (context_scale[14*lane +: 14]),
      .cdf_word0     (cdf_word0[lane]),
      .cdf_word1     (cdf_word1[lane]),
      .cdf_address   (cdf_address),
      .cdf_macro     (cdf_macro),
      .anchor        (lane_anchor[8*lane +: 8]),
      .result        (lane_result[48*lane +: 48])
    );

    epq_cdf_table #(
      .LANE (lane)
    ) u_cdf_table (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .advance      (advance),
      .read_valid   (s6_valid),
      .read_address (cdf_address),
      .read_macro   (cdf_macro),
      .table_write  (table_write),
      .table_read   (table_read),
      .table_word   (table_word),
      .table_lane   (table_lane),
      .table_wdata  (table_wdata),
      .word0        (cdf_word0[lane]),
      .word1        (cdf_word1[lane])
    );
  end

  // TABLE READBACK
  logic          readback_clk;
  logic          readback_pending;
  logic [2*LANES-1:0] readback_select;     // one-hot {lane, macro}
  logic [127:0]  readback_word;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      readback_pending <= 1'b0;
    else
      readback_pending <= table_read;
  end

  always_ff @(posedge core_clk) begin
    if (table_read)
      readback_select <= (2*LANES)'(1) << {table_lane, table_word[8]};
  end

  always_comb begin
    readback_word = 128'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      readback_word = readback_word | ({128{readback_select[2*lane]}} & cdf_word0[lane]);
      readback_word = readback_word | ({128{readback_select[2*lane + 1]}} & cdf_word1[lane]);
    end
  end

  epq_clock_gate u_readback_gate (
    .clk       (core_clk),
    .enable    (readback_pending),
    .scan_en   (scan_en),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    table_rdata <= readback_word;
  end

  // CODER PORT
  logic skid_busy;

  epq_coder_tx u_coder_tx (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .rst_port  (core_rst_port),
    .rst_logic (core_rst),
    .s8_valid  (s8_valid),
    .s8_last   (s8_last),
    .s8_data   (lane_result),
    .cdr_valid (cdr_valid),
    .cdr_ready (cdr_ready),
    .cdr_data  (cdr_data),
    .cdr_last  (cdr_last),
    .stall     (stall),
    .busy      (skid_busy),
    .tile_done (tile_done)
  );

  assign engine_busy = |bank_loaded || pipeline_busy || skid_busy;

  // SCAN
  // Chains are stitched in the layout, so the RTL leaves scan_in open.
  assign scan_out = 8'd0;

endmodule
