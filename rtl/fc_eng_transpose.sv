// =============================================================================
// fc_eng_transpose.sv
// Four by four word transposer
// =============================================================================

module fc_eng_transpose #(
  parameter int TAG_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 data_clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [1:0]           in_index,
  input  logic                 in_transpose,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [3:0][31:0]     in_data,
  output logic                 out_valid,
  output logic [1:0]           out_index,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [3:0][31:0]     out_data
);

  // ---------------------------------------------------------------------------
  // Group control
  // ---------------------------------------------------------------------------

  // A group is emitted in the four cycles after its word 3 arrives. Word k of
  // the next group goes into the row or column that emission k has just
  // freed, so the write direction of a group is the read direction of the
  // group before it and one array of cells is enough.
  logic                 write_columns;
  logic                 read_columns;
  logic                 complete;

  assign complete = in_valid && in_index == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_columns <= 1'b0;
      read_columns  <= 1'b0;
      out_valid     <= 1'b0;
      out_index     <= 2'd0;
    end else if (complete) begin
      write_columns <= write_columns ^ in_transpose;
      read_columns  <= write_columns ^ in_transpose;
      out_valid     <= 1'b1;
      out_index     <= 2'd0;
    end else if (out_valid) begin
      out_valid     <= out_index != 2'd3;
      out_index     <= out_index + 2'd1;
    end
  end

  // tag qualified by out_valid
  always_ff @(posedge clk) begin
    if (complete) begin
      out_tag <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Elements
  // ---------------------------------------------------------------------------

  logic [3:0][3:0][31:0] element;

  always_ff @(posedge data_clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        if (in_valid && !write_columns && in_index == 2'(row)) begin
          element[row][column] <= in_data[column];
        end
        if (in_valid && write_columns && in_index == 2'(column)) begin
          element[row][column] <= in_data[row];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (read_columns) begin
        out_data[lane] = element[lane][out_index];
      end else begin
        out_data[lane] = element[out_index][lane];
      end
    end
  end

endmodule
