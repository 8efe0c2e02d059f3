// ============================================================================
// sce_reg_port.sv
// Register port, table staging and requests to the core
// ============================================================================

module sce_reg_port
  import sce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Register port
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // Control
  output logic                enable,

  // Request to the core, held until it is acknowledged
  output logic                core_req,
  output logic [1:0]          core_request,
  output logic [1:0]          core_counter,
  output logic [7:0]          core_row,
  output logic [2:0]          core_replica,
  output logic [ROW_BITS-1:0] core_wdata,

  // Response and state from the core, held while they are read
  input  logic                core_ack,
  input  logic                core_refused,
  input  logic [ROW_BITS-1:0] core_rdata,
  input  logic                core_idle,
  input  logic                core_len_error,
  input  logic                core_rst_n
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CORE,
    PORT_DONE
  } port_state_t;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        req_seen;
  logic        we_seen;
  logic [15:0] addr_seen;
  logic [31:0] wdata_seen;

  always_ff @(posedge clk) begin
    we_seen    <= reg_we;
    addr_seen  <= reg_addr;
    wdata_seen <= reg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= reg_req;
    end
  end

  // --------------------------------------------------------------------------
  // Levels from the core
  // --------------------------------------------------------------------------
  logic ack_level;
  logic idle_level;
  logic len_error_level;
  logic core_running;

  sce_sync u_sync_ack (
    .clk      (clk),
    .async_in (core_ack),
    .sync_out (ack_level)
  );

  sce_sync #(
    .WIDTH (3)
  ) u_sync_status (
    .clk      (clk),
    .async_in ({core_idle, core_len_error, core_rst_n}),
    .sync_out ({idle_level, len_error_level, core_running})
  );

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  port_state_t state;
  logic        start;
  logic        is_index;
  logic        is_command;
  logic        is_data;
  logic        is_counter;
  logic [1:0]  data_word;
  logic        needs_core;
  logic [1:0]  request;

  assign start      = (state == PORT_IDLE) & req_seen;
  assign is_index   = addr_seen == ADDR_INDEX;
  assign is_command = addr_seen == ADDR_COMMAND;
  assign is_data    = (addr_seen[15:4] == ADDR_DATA0[15:4]) & (addr_seen[1:0] == 2'd0);
  assign is_counter = (addr_seen[15:4] == ADDR_COLUMNS[15:4]) & (addr_seen[1:0] == 2'd0);
  assign data_word  = addr_seen[3:2];

  always_comb begin
    request = REQUEST_COUNTER;
    if (we_seen) begin
      request = (wdata_seen == 32'd1) ? REQUEST_WRITE : REQUEST_READ;
    end
  end

  assign needs_core = we_seen ? (is_command & ((wdata_seen == 32'd1) | (wdata_seen == 32'd2))) : is_counter;

  // --------------------------------------------------------------------------
  // Handshake with the host and the core
  // --------------------------------------------------------------------------
  logic        core_done;
  logic        core_lost;
  logic        finish_local;
  logic        finish_core;
  logic        access_error;
  logic        reset_error;
  logic        status_write;
  logic        table_read_done;
  logic        raise;

  // A new request waits until the core has dropped its last acknowledge.
  // A core reset ends the access at once with RESET_ERROR.
  assign core_done       = (state == PORT_CORE) & ack_level;
  assign core_lost       = ((state == PORT_CORE) | (start & needs_core)) & ~ack_level & ~core_running;
  assign raise           = start & needs_core & ~ack_level & core_running;
  assign finish_local    = start & ~needs_core;
  assign finish_core     = core_done | core_lost;
  assign status_write    = finish_local & we_seen & (addr_seen == ADDR_STATUS);
  assign table_read_done = core_done & (core_request == REQUEST_READ) & ~core_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= PORT_IDLE;
      core_req     <= 1'b0;
      reg_ack      <= 1'b0;
      access_error <= 1'b0;
      reset_error  <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (finish_local | core_lost) begin
            state <= PORT_DONE;
          end else if (raise) begin
            state <= PORT_CORE;
          end
        end
        PORT_CORE: begin
          if (finish_core) begin
            state <= PORT_DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= PORT_IDLE;
          end
        end
      endcase
      core_req     <= (core_req | raise) & ~finish_core;
      reg_ack      <= (reg_ack | finish_local | finish_core) & req_seen;
      access_error <= (access_error & ~(status_write & wdata_seen[2])) | (core_done & core_refused);
      reset_error  <= (reset_error & ~(status_write & wdata_seen[3])) | core_lost;
    end
  end

  // --------------------------------------------------------------------------
  // Request held for the core
  // --------------------------------------------------------------------------
  logic request_clk;

  sce_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (raise),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      core_request <= '0;
      core_counter <= '0;
    end else begin
      core_request <= request;
      core_counter <= addr_seen[3:2];
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic       write_local;
  logic [3:0] data_load;
  logic       index_clk;

  assign write_local = finish_local & we_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_local & (addr_seen == ADDR_CTRL)) begin
      enable <= wdata_seen[0];
    end
  end

  sce_clock_gate u_gate_index (
    .clk       (clk),
    .enable    (write_local & is_index),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      core_row     <= '0;
      core_replica <= '0;
    end else begin
      core_row     <= wdata_seen[7:0];
      core_replica <= wdata_seen[10:8];
    end
  end

  // Staging row, from the host or from a table read
  for (genvar word = 0; word < 4; word++) begin : g_data
    logic        gated_clk;
    logic [31:0] value;

    assign data_load[word] = table_read_done | (write_local & is_data & (data_word == 2'(word)));

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (data_load[word]),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= table_read_done ? core_rdata[32*word +: 32] : wdata_seen;
      end
    end

    assign core_wdata[32*word +: 32] = value;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] local_rdata;
  logic        rdata_clk;

  always_comb begin
    local_rdata = '0;
    if (!we_seen) begin
      case (addr_seen)
        ADDR_ID:     local_rdata = BLOCK_ID;
        ADDR_CTRL:   local_rdata = {31'd0, enable};
        ADDR_STATUS: local_rdata = {27'd0, ~core_running, reset_error, access_error, len_error_level, idle_level};
        ADDR_INDEX:  local_rdata = {21'd0, core_replica, core_row};
        default: begin
          if (is_data) begin
            local_rdata = core_wdata[32*data_word +: 32];
          end
        end
      endcase
    end
  end

  // Counter reads take the core's count, or 0 when the core was in reset
  sce_clock_gate u_gate_rdata (
    .clk       (clk),
    .enable    (finish_local | finish_core),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (finish_local) begin
      reg_rdata <= local_rdata;
    end else if (core_done & (core_request == REQUEST_COUNTER)) begin
      reg_rdata <= core_rdata[31:0];
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule
