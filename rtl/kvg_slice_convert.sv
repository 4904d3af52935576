// ============================================================================
// kvg_slice_convert.sv  Row selection and the 16 BF16 converters
// ============================================================================

module kvg_slice_convert (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         value_valid,
  input  logic [127:0] value_data,
  input  logic [127:0] value_scale,
  input  logic [4:0]   value_tokens,
  input  logic         value_error,
  output logic         value_pop,
  output logic         value_done,

  input  logic         key_valid,
  input  logic [127:0] key_data,
  input  logic [7:0]   key_scale,
  input  logic [4:0]   key_tokens,
  input  logic         key_error,
  output logic         key_pop,

  input  logic         line_ready,
  output logic         converted_valid,
  output logic [255:0] converted_data,
  output logic         converted_first,
  output logic         converted_kind,
  output logic         converted_error
);

  // --------------------------------------------------------------------------
  // Source selection
  // --------------------------------------------------------------------------

  // A tile keeps the converters for its 16 rows. Between tiles the value
  // stream and the transpose array take turns when both have a tile ready.
  logic       busy;
  logic       source_value;
  logic       last_value;
  logic [3:0] row;
  logic       accept;
  logic       select_value;
  logic       available;
  logic       load;

  assign accept       = !converted_valid || line_ready;
  assign select_value = busy ? source_value : value_valid && (!key_valid || !last_value);
  assign available    = select_value ? value_valid : key_valid;
  assign load         = accept && available;
  assign value_pop    = load && select_value;
  assign value_done   = value_pop && row == 4'd15;
  assign key_pop      = load && !select_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      source_value <= 1'b0;
      last_value   <= 1'b0;
      row          <= 4'd0;
    end else if (load) begin
      busy         <= row != 4'd15;
      source_value <= select_value;
      row          <= row + 4'd1;
      if (row == 4'd15)
        last_value <= select_value;
    end
  end

  // --------------------------------------------------------------------------
  // Converters
  // --------------------------------------------------------------------------

  // Value rows take one scale per lane and zero the rows past the job's
  // tokens. Key rows take one scale per row and zero the lanes past them.
  logic [255:0] converted;
  logic         row_past;

  assign row_past = {1'b0, row} >= value_tokens;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    localparam logic [4:0] LANE = lane;

    logic [7:0] element;
    logic [7:0] scale;
    logic       zero;

    assign element = select_value ? value_data[8 * lane +: 8] : key_data[8 * lane +: 8];
    assign scale   = select_value ? value_scale[8 * lane +: 8] : key_scale;
    assign zero    = select_value ? value_error || row_past : key_error || LANE >= key_tokens;

    kvg_slice_convert_lane u_lane (
      .element (element),
      .scale   (scale),
      .zero    (zero),
      .result  (converted[16 * lane +: 16])
    );
  end

  // --------------------------------------------------------------------------
  // Converted row register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      converted_valid <= 1'b0;
    else if (accept)
      converted_valid <= load;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      converted_data  <= converted;
      converted_first <= row == 4'd0;
      converted_kind  <= select_value && row == 4'd0;
      converted_error <= (select_value ? value_error : key_error) && row == 4'd0;
    end
  end

endmodule
