// ==============================================================================
// schedule_table.sv : shared lookup schedule rows
// ==============================================================================

module schedule_table #(
  parameter int NUM_PROCESSORS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           write_en,
  input  logic [3:0]                     write_row,
  // Bits 30:24 are not stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                    write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2*NUM_PROCESSORS*32-1:0] rows
);

  localparam int NUM_ROWS = 2 * NUM_PROCESSORS;

  // Rows above this one can never hold a lookup, because its header writes
  // would land after the capture edge. Their LOOKUP bit is not stored.
  localparam int LAST_LOOKUP_ROW = 4 * NUM_PROCESSORS - 12;

  // Reset term of the row gates
  // The rows change only on a register write, yet drew 0.36 mW over steady
  // traffic when clocked every cycle, so each row is clocked through its own
  // gate. The gate also opens in reset, or the synchronous reset would never
  // reach the rows. A local copy of the reset opens it, which keeps the core
  // reset's wide net off the gate enables.
  logic reset_open;

  always_ff @(posedge clk) begin
    reset_open <= ~rst_n;
  end

  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_row
    logic [23:0] fields;
    logic        lookup;
    logic        row_write;
    logic        row_clk;

    assign row_write = write_en & (write_row == 4'(r));

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write | reset_open),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        fields <= '0;
      end
      else if (row_write) begin
        fields <= write_data[23:0];
      end
    end

    if (r <= LAST_LOOKUP_ROW) begin : g_lookup
      always_ff @(posedge row_clk) begin
        if (!rst_n) begin
          lookup <= 1'b0;
        end
        else if (row_write) begin
          lookup <= write_data[31];
        end
      end
    end
    else begin : g_no_lookup
      assign lookup = 1'b0;
    end

    assign rows[32*r +: 32] = {lookup, 7'd0, fields};
  end

endmodule
