module hiz_bank_pair (
  input          clk,
  input  [511:0] bank_read_data,
  input  [15:0]  query_zmin,
  input          query_select,
  input          update_load,
  input          update_select_next,
  output [15:0]  query_tile_greater,
  output [255:0] update_read_data
);

  // tile compares on both banks, straight from the macro outputs
  wire [15:0] even_greater;
  wire [15:0] odd_greater;

  genvar g;

  generate
    for (g = 0; g < 16; g = g + 1) begin : compare
      assign even_greater[g] = query_zmin > bank_read_data[16*g +: 16];
      assign odd_greater[g] = query_zmin > bank_read_data[256 + 16*g +: 16];
    end
  endgenerate

  // the update lane's bank select is held here as well as in the ingress, beside the 256 multiplexers
  // that it drives; one register for both pairs missed setup by 15 ps through its buffer tree
  reg update_select;

  always @(posedge clk) begin
    if (update_load) begin
      update_select <= update_select_next;
    end
  end

  // bank of each lane within the pair
  assign query_tile_greater = query_select ? odd_greater : even_greater;
  assign update_read_data = update_select ? bank_read_data[511:256] : bank_read_data[255:0];

endmodule
