// ============================================================================
// sce_reg_core.sv
// Core side of register requests, table access and counters
// ============================================================================

module sce_reg_core
  import sce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Request from the register port, held until acknowledged
  input  logic                             core_req,
  input  logic [1:0]                       core_request,
  input  logic [1:0]                       core_counter,
  input  logic [7:0]                       core_row,
  input  logic [2:0]                       core_replica,
  input  logic [ROW_BITS-1:0]              core_wdata,
  output logic                             core_ack,
  output logic                             core_refused,
  output logic [ROW_BITS-1:0]              core_rdata,

  // Control
  input  logic                             enable_async,
  output logic                             enable,
  input  logic                             idle,

  // Table access
  output logic                             tbl_req,
  output logic                             tbl_we,
  output logic [7:0]                       tbl_addr,
  output logic [ROW_BITS-1:0]              tbl_wdata,
  input  logic [OFFSETS-1:0][ROW_BITS-1:0] row_rdata,

  // Counts
  input  logic                             column_done,
  input  logic [3:0]                       strings_added,
  input  logic                             beat_taken,
  input  logic [3:0]                       beat_bytes,
  input  logic [4:0]                       bytes_out_added
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_READ,
    CORE_CAPTURE,
    CORE_DONE
  } core_state_t;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic req_level;

  sce_sync u_sync_req (
    .clk      (clk),
    .async_in (core_req),
    .sync_out (req_level)
  );

  sce_sync u_sync_enable (
    .clk      (clk),
    .async_in (enable_async),
    .sync_out (enable)
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Increments are registered first, so each count lags its event by a cycle
  logic [COUNTER_BITS-1:0] columns;
  logic [COUNTER_BITS-1:0] strings;
  logic [COUNTER_BITS-1:0] bytes_in;
  logic [COUNTER_BITS-1:0] bytes_out;
  logic                    column_step;
  logic [3:0]              strings_step;
  logic [3:0]              bytes_in_step;
  logic [4:0]              bytes_out_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_step    <= '0;
      strings_step   <= '0;
      bytes_in_step  <= '0;
      bytes_out_step <= '0;
      columns        <= '0;
      strings        <= '0;
      bytes_in       <= '0;
      bytes_out      <= '0;
    end else begin
      column_step    <= column_done;
      strings_step   <= strings_added;
      bytes_in_step  <= beat_taken ? beat_bytes : 4'd0;
      bytes_out_step <= bytes_out_added;
      columns        <= columns + COUNTER_BITS'(column_step);
      strings        <= strings + COUNTER_BITS'(strings_step);
      bytes_in       <= bytes_in + COUNTER_BITS'(bytes_in_step);
      bytes_out      <= bytes_out + COUNTER_BITS'(bytes_out_step);
    end
  end

  // --------------------------------------------------------------------------
  // Request handling
  // --------------------------------------------------------------------------
  // Reset leaves the handler waiting for the request to drop. Nothing is
  // captured in reset, so a response that the register port may still be
  // taking stays as it is, and a request raised before the reset is never
  // served half.
  core_state_t             state;
  logic [1:0]              request;
  logic [1:0]              counter;
  logic [2:0]              replica;
  logic                    capture;
  logic                    table_access;
  logic                    data_load;
  logic                    data_clk;
  logic                    request_clk;
  logic [COUNTER_BITS-1:0] count;

  assign capture      = (state == CORE_IDLE) & req_level;
  assign table_access = (state == CORE_DECODE) & (request != REQUEST_COUNTER) & idle;

  // The acknowledge is a flop of its own, because it crosses to cfg_clk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= CORE_DONE;
      tbl_req  <= 1'b0;
      tbl_we   <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      tbl_req  <= table_access;
      tbl_we   <= table_access & (request == REQUEST_WRITE);
      core_ack <= ((state == CORE_DECODE) & ~table_access)
                | (state == CORE_CAPTURE)
                | (core_ack & req_level);
      case (state)
        CORE_IDLE: begin
          if (capture) begin
            state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          state <= table_access ? CORE_READ : CORE_DONE;
        end
        CORE_READ: begin
          state <= CORE_CAPTURE;
        end
        CORE_CAPTURE: begin
          state <= CORE_DONE;
        end
        default: begin
          if (!req_level) begin
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The request fields are stable while the request is high
  sce_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request  <= core_request;
    counter  <= core_counter;
    tbl_addr <= core_row;
    replica  <= core_replica;
  end

  always_ff @(posedge clk) begin
    if (state == CORE_DECODE) begin
      core_refused <= (request != REQUEST_COUNTER) & ~idle;
    end
  end

  // One row register holds the write data, the row read or the count
  always_comb begin
    case (counter)
      2'd0:    count = columns;
      2'd1:    count = strings;
      2'd2:    count = bytes_in;
      default: count = bytes_out;
    endcase
  end

  assign data_load = capture | ((state == CORE_DECODE) & (request == REQUEST_COUNTER)) | (state == CORE_CAPTURE);

  // Not opened by reset: the register port may be reading this response
  // while the core is reset, so it must not change then
  sce_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .rst_n     (1'b1),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (capture) begin
      core_rdata <= core_wdata;
    end else if (state == CORE_CAPTURE) begin
      core_rdata <= row_rdata[replica];
    end else begin
      core_rdata <= ROW_BITS'(count);
    end
  end

  assign tbl_wdata = core_rdata;

endmodule
