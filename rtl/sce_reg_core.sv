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
  output logic [2:0]                       tbl_replica,
  input  logic [ROW_BITS-1:0]              read_row,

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
    CORE_WAIT,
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
  // Increments are registered first, so each count lags its event by a cycle.
  // Each count is cut into bytes. The low byte adds the step, and every
  // higher byte keeps its successor and an all-ones flag ready, so that no
  // carry runs the full width in one cycle.
  localparam int SEGMENTS = COUNTER_BITS / 8;

  logic [3:0][4:0]              step;
  logic [3:0][COUNTER_BITS-1:0] totals;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step[0] <= 5'(column_done);
      step[1] <= 5'(strings_added);
      step[2] <= beat_taken ? 5'(beat_bytes) : 5'd0;
      step[3] <= bytes_out_added;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_count
    logic [8:0]                low_sum;
    logic [SEGMENTS-1:0][7:0]  segment;
    logic [SEGMENTS-1:1][7:0]  successor;
    logic [SEGMENTS-2:0]       carry;

    assign low_sum  = {1'b0, segment[0]} + 9'(step[index]);
    assign carry[0] = low_sum[8];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        segment[0] <= '0;
      end else begin
        segment[0] <= low_sum[7:0];
      end
    end

    for (genvar part = 1; part < SEGMENTS; part++) begin : g_segment
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          segment[part]   <= '0;
          successor[part] <= 8'd1;
        end else if (carry[part-1]) begin
          segment[part]   <= successor[part];
          successor[part] <= successor[part] + 1'b1;
        end
      end

      if (part < SEGMENTS - 1) begin : g_carry
        logic full;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            full <= 1'b0;
          end else if (carry[part-1]) begin
            full <= successor[part] == 8'hFF;
          end
        end

        assign carry[part] = carry[part-1] & full;
      end
    end

    assign totals[index] = segment;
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
  logic [1:0]              wait_count;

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
          state <= CORE_WAIT;
        end
        CORE_WAIT: begin
          if (wait_count == '0) begin
            state <= CORE_CAPTURE;
          end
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

  // The row read passes the registers of the read-back chain
  always_ff @(posedge clk) begin
    if (state == CORE_READ) begin
      wait_count <= 2'(READ_STAGES - 1);
    end else begin
      wait_count <= wait_count - 2'(wait_count != '0);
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
  assign count = totals[counter];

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
      core_rdata <= read_row;
    end else begin
      core_rdata <= ROW_BITS'(count);
    end
  end

  assign tbl_wdata   = core_rdata;
  assign tbl_replica = replica;

endmodule
