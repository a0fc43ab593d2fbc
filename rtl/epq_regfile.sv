// Register file and core side of the APB handshake.
module epq_regfile (
  input  logic         clk,
  input  logic         rst_port,
  input  logic         rst_logic,
  input  logic         scan_en,

  // APB handshake
  input  logic         req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  req_addr,       // [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_err,

  output logic         irq_core,

  // Loader control
  output logic [8:0]   channels,
  output logic         restart,
  output logic [4:0]   restart_octet,
  output logic         restart_discard,
  output logic         stop,
  input  logic [1:0]   loader_state,
  input  logic         stop_pending,
  input  logic [4:0]   next_octet,
  input  logic         engine_busy,

  // Events
  input  logic         tile_done,
  input  logic         frame_error,
  input  logic         halt_entered,
  input  logic         tile_dropped,

  // Table access
  output logic         table_write,
  output logic         table_read,
  output logic [8:0]   table_word,
  output logic [1:0]   table_lane,
  output logic [127:0] table_wdata,
  input  logic [127:0] table_rdata,

  // Weight access
  output logic         weight_write,
  output logic         weight_read,
  output logic [5:0]   weight_word,
  output logic [255:0] weight_wdata,
  input  logic [255:0] weight_rdata
);

  // REGISTER MAP
  // Word addresses, paddr[11:2]
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CHANNELS    = 10'h001;
  localparam logic [9:0] ADDR_RESTART     = 10'h002;
  localparam logic [9:0] ADDR_STOP        = 10'h003;
  localparam logic [9:0] ADDR_STATUS      = 10'h004;
  localparam logic [9:0] ADDR_EVENTS      = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h006;
  localparam logic [9:0] ADDR_TILE_COUNT  = 10'h007;
  localparam logic [9:0] ADDR_DROP_COUNT  = 10'h008;
  localparam logic [9:0] ADDR_TABLE_ADDR  = 10'h010;
  localparam logic [7:0] ADDR_TABLE_DATA  = 8'h05;   // 0x050 to 0x05C, paddr[11:4]
  localparam logic [9:0] ADDR_WEIGHT_ADDR = 10'h020;
  localparam logic [6:0] ADDR_WEIGHT_DATA = 7'h05;   // 0x0A0 to 0x0BC, paddr[11:5]

  localparam logic [31:0] ID_VALUE = 32'h4550_5101;   // [7:0] is the base revision

  localparam logic [1:0] LOADER_HALTED = 2'd0;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    MEMORY
  } state_t;

  // Handshake
  state_t         state_q;
  logic           req_synced;
  logic           armed_q;
  logic           start;
  logic           answer;
  logic           ack_q;
  logic [31:0]    ack_rdata_q;
  logic           ack_err_q;

  // Access being performed
  logic [9:0]     access_addr_q;
  logic           access_write_q;
  logic [31:0]    access_wdata_q;
  logic           access_stale_q;   // request was already high when the port opened
  logic [1:0]     memory_count_q;

  // Registers
  logic [8:0]     channels_q;
  logic [2:0]     events_q;
  logic [2:0]     irq_enable_q;
  logic [15:0]    tile_count_q;
  logic [15:0]    drop_count_q;
  logic [8:0]     table_word_q;
  logic [1:0]     table_lane_q;
  logic [95:0]    table_staging_q;
  logic [5:0]     weight_word_q;
  logic [223:0]   weight_staging_q;
  logic           irq_core_q;

  // Pulses
  logic           restart_q;
  logic           stop_q;
  logic           table_write_q;
  logic           table_read_q;
  logic           weight_write_q;
  logic           weight_read_q;

  // REQUEST SYNCHRONIZER
  // Not reset, so that a request still high when the core leaves reset is seen and refused.
  epq_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_synced)
  );

  // DECODE
  logic        hit_id;
  logic        hit_channels;
  logic        hit_restart;
  logic        hit_stop;
  logic        hit_status;
  logic        hit_events;
  logic        hit_irq_enable;
  logic        hit_tile_count;
  logic        hit_drop_count;
  logic        hit_table_addr;
  logic        hit_table_data;
  logic        hit_weight_addr;
  logic        hit_weight_data;
  logic        mapped;
  logic        read_only;
  logic        write_only;
  logic        halted;
  logic        idle;
  logic [8:0]  channels_value;
  logic        channels_legal;
  logic        restart_legal;
  logic        error;
  logic        commit_entry;
  logic        memory_access;
  logic        execute;
  logic        write_strobe;
  logic [1:0]  table_entry;
  logic [2:0]  weight_entry;

  assign hit_id          = access_addr_q == ADDR_ID;
  assign hit_channels    = access_addr_q == ADDR_CHANNELS;
  assign hit_restart     = access_addr_q == ADDR_RESTART;
  assign hit_stop        = access_addr_q == ADDR_STOP;
  assign hit_status      = access_addr_q == ADDR_STATUS;
  assign hit_events      = access_addr_q == ADDR_EVENTS;
  assign hit_irq_enable  = access_addr_q == ADDR_IRQ_ENABLE;
  assign hit_tile_count  = access_addr_q == ADDR_TILE_COUNT;
  assign hit_drop_count  = access_addr_q == ADDR_DROP_COUNT;
  assign hit_table_addr  = access_addr_q == ADDR_TABLE_ADDR;
  assign hit_table_data  = access_addr_q[9:2] == ADDR_TABLE_DATA;
  assign hit_weight_addr = access_addr_q == ADDR_WEIGHT_ADDR;
  assign hit_weight_data = access_addr_q[9:3] == ADDR_WEIGHT_DATA;

  assign table_entry  = access_addr_q[1:0];
  assign weight_entry = access_addr_q[2:0];

  assign mapped = hit_id || hit_channels || hit_restart || hit_stop || hit_status || hit_events
               || hit_irq_enable || hit_tile_count || hit_drop_count || hit_table_addr
               || hit_table_data || hit_weight_addr || hit_weight_data;

  assign read_only  = hit_id || hit_status || hit_tile_count || hit_drop_count;
  assign write_only = hit_restart || hit_stop;

  assign halted = loader_state == LOADER_HALTED;
  assign idle   = halted && !engine_busy;

  // CHANNELS takes a multiple of 8 from 8 to 256
  assign channels_value = access_wdata_q[8:0];
  assign channels_legal = channels_value[2:0] == 3'd0 && channels_value != 9'd0 && channels_value <= 9'd256;

  // OCTET must be below CHANNELS/8, which also refuses CHANNELS = 0
  assign restart_legal = halted && {1'b0, access_wdata_q[4:0]} < channels_q[8:3];

  assign error = access_stale_q
              || !mapped
              || (access_write_q && read_only)
              || (!access_write_q && write_only)
              || ((hit_table_data || hit_weight_data) && !idle)
              || (access_write_q && hit_channels && !(channels_legal && halted))
              || (access_write_q && hit_restart && !restart_legal);

  // Every data read goes to a macro, and a write goes only on the committing entry
  assign commit_entry  = (hit_table_data && table_entry == 2'd3) || (hit_weight_data && weight_entry == 3'd7);
  assign memory_access = !error && (hit_table_data || hit_weight_data) && (!access_write_q || commit_entry);

  // Nothing is performed once the port has closed, so an access cut by a reset has no effect
  // and is refused when the request is seen again.
  assign execute      = state_q == EXECUTE && !rst_port;
  assign write_strobe = execute && !error && access_write_q;

  // HANDSHAKE
  assign start  = state_q == IDLE && req_synced && !ack_q && !rst_port;
  assign answer = (execute && !memory_access) || (state_q == MEMORY && memory_count_q == 2'd3 && !rst_port);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start)
            state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (memory_access)
            state_q <= MEMORY;
          else
            state_q <= IDLE;
        end
        MEMORY: begin
          if (answer)
            state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // While the port is closed the flag follows the request, so only a request that was high
  // across the last reset edge is refused.
  always_ff @(posedge clk) begin
    if (rst_port)
      armed_q <= !req_synced;
    else if (!req_synced)
      armed_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_port)
      ack_q <= 1'b0;
    else if (answer)
      ack_q <= 1'b1;
    else if (!req_synced)
      ack_q <= 1'b0;
  end

  // Request fields cross as held data under the synchronized request
  always_ff @(posedge clk) begin
    if (start) begin
      access_addr_q  <= req_addr[11:2];
      access_write_q <= req_write;
      access_wdata_q <= req_wdata;
      access_stale_q <= !armed_q;
    end
  end

  // Macro read latency
  always_ff @(posedge clk) begin
    if (state_q == EXECUTE)
      memory_count_q <= 2'd0;
    else if (state_q == MEMORY)
      memory_count_q <= memory_count_q + 2'd1;
  end

  // METAL REVISION
  // Each bit of the version byte comes from its own tie cell, which a metal-only
  // change can move to the partner tie that the flow places beside it.
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    epq_revision_tie #(
      .VALUE (ID_VALUE[bit_index])
    ) u_revision_tie (
      .value (revision[bit_index])
    );
  end

  // RESPONSE
  // Not reset, and loaded only when a request is answered, so an acknowledge that the APB side
  // has already sampled keeps its own response across a core reset.
  logic [31:0] register_rdata;
  logic [31:0] memory_rdata;

  always_comb begin
    register_rdata = 32'd0;
    if (hit_id)          register_rdata = {ID_VALUE[31:8], revision};
    if (hit_channels)    register_rdata[8:0] = channels_q;
    if (hit_status)      register_rdata[12:0] = {next_octet, 4'd0, stop_pending, engine_busy, loader_state};
    if (hit_events)      register_rdata[2:0] = events_q;
    if (hit_irq_enable)  register_rdata[2:0] = irq_enable_q;
    if (hit_tile_count)  register_rdata[15:0] = tile_count_q;
    if (hit_drop_count)  register_rdata[15:0] = drop_count_q;
    if (hit_table_addr)  register_rdata[13:0] = {table_lane_q, 3'd0, table_word_q};
    if (hit_weight_addr) register_rdata[5:0] = weight_word_q;
  end

  assign memory_rdata = hit_table_data ? table_rdata[32*table_entry +: 32] : weight_rdata[32*weight_entry +: 32];

  always_ff @(posedge clk) begin
    if (answer) begin
      if (state_q == MEMORY) begin
        ack_rdata_q <= access_write_q ? 32'd0 : memory_rdata;
        ack_err_q   <= 1'b0;
      end else begin
        ack_rdata_q <= (error || access_write_q) ? 32'd0 : register_rdata;
        ack_err_q   <= error;
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      channels_q   <= 9'd0;
      irq_enable_q <= 3'd0;
    end else if (write_strobe) begin
      if (hit_channels)
        channels_q <= channels_value;
      if (hit_irq_enable)
        irq_enable_q <= access_wdata_q[2:0];
    end
  end

  // EVENTS
  // An event in the cycle of its clear wins, so no event is lost.
  logic [2:0] events_clear;

  assign events_clear = (write_strobe && hit_events) ? access_wdata_q[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst_logic)
      events_q <= 3'd0;
    else
      events_q <= (events_q & ~events_clear) | {halt_entered, frame_error, tile_done};
  end

  // Registered so that the APB side synchronizer sees a flop output
  always_ff @(posedge clk) begin
    if (rst_logic)
      irq_core_q <= 1'b0;
    else
      irq_core_q <= |(events_q & irq_enable_q);
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      tile_count_q <= 16'd0;
      drop_count_q <= 16'd0;
    end else begin
      if (tile_done)
        tile_count_q <= tile_count_q + 16'd1;
      if (tile_dropped)
        drop_count_q <= drop_count_q + 16'd1;
    end
  end

  // TABLE AND WEIGHT ADDRESSES
  // The word moves on only when the access is answered, so it is held for the whole macro access.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      table_word_q  <= 9'd0;
      table_lane_q  <= 2'd0;
      weight_word_q <= 6'd0;
    end else begin
      if (write_strobe && hit_table_addr) begin
        table_word_q <= access_wdata_q[8:0];
        table_lane_q <= access_wdata_q[13:12];
      end
      if (write_strobe && hit_weight_addr)
        weight_word_q <= access_wdata_q[5:0];
      if (answer && state_q == MEMORY && hit_table_data && commit_entry)
        table_word_q <= table_word_q + 9'd1;
      if (answer && state_q == MEMORY && hit_weight_data && commit_entry)
        weight_word_q <= weight_word_q + 6'd1;
    end
  end

  // STAGING
  // The staging registers load only on APB writes to the data windows, so
  // their clock is gated (the workload's power report showed them clocked in
  // every cycle). Each part has its own constant select, so every reader of
  // the RTL builds the same per-part enables.
  logic staging_clk;

  epq_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (write_strobe && (hit_table_data || hit_weight_data)),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    for (int part = 0; part < 3; part++) begin
      if (write_strobe && hit_table_data && table_entry == 2'(part))
        table_staging_q[32*part +: 32] <= access_wdata_q;
    end
    for (int part = 0; part < 7; part++) begin
      if (write_strobe && hit_weight_data && weight_entry == 3'(part))
        weight_staging_q[32*part +: 32] <= access_wdata_q;
    end
  end

  // PULSES
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      restart_q      <= 1'b0;
      stop_q         <= 1'b0;
      table_write_q  <= 1'b0;
      table_read_q   <= 1'b0;
      weight_write_q <= 1'b0;
      weight_read_q  <= 1'b0;
    end else begin
      restart_q      <= write_strobe && hit_restart;
      stop_q         <= write_strobe && hit_stop;
      table_write_q  <= execute && memory_access && hit_table_data && access_write_q;
      table_read_q   <= execute && memory_access && hit_table_data && !access_write_q;
      weight_write_q <= execute && memory_access && hit_weight_data && access_write_q;
      weight_read_q  <= execute && memory_access && hit_weight_data && !access_write_q;
    end
  end

  // OUTPUTS
  // The request fields stay in the access registers until the next request, which cannot start
  // before this one is acknowledged, so the pulse fields and the committed word are taken from them.
  assign ack             = ack_q;
  assign ack_rdata       = ack_rdata_q;
  assign ack_err         = ack_err_q;
  assign irq_core        = irq_core_q;
  assign channels        = channels_q;
  assign restart         = restart_q;
  assign restart_octet   = access_wdata_q[4:0];
  assign restart_discard = access_wdata_q[8];
  assign stop            = stop_q;
  assign table_write     = table_write_q;
  assign table_read      = table_read_q;
  assign table_word      = table_word_q;
  assign table_lane      = table_lane_q;
  assign table_wdata     = {access_wdata_q, table_staging_q};
  assign weight_write    = weight_write_q;
  assign weight_read     = weight_read_q;
  assign weight_word     = weight_word_q;
  assign weight_wdata    = {access_wdata_q, weight_staging_q};

endmodule
