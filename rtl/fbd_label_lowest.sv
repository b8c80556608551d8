// Lowest set bit of a 256-bit vector, with a flag for a second set bit.
module fbd_label_lowest (
  input  logic [255:0] bits,
  output logic         any,
  output logic         more,
  output logic [7:0]   index
);

  logic [255:0] node_any;
  logic [255:0] node_more;
  logic [7:0]   node_index [256];

  // BINARY TREE
  // Each level pairs neighbours in place; the lower half of a pair wins.
  always_comb begin
    node_any  = bits;
    node_more = '0;
    for (int n = 0; n < 256; n++) begin
      node_index[n] = '0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int n = 0; n < (128 >> level); n++) begin
        node_more[n]  = node_more[2*n] || node_more[2*n+1] || (node_any[2*n] && node_any[2*n+1]);
        node_index[n] = node_any[2*n] ? node_index[2*n] : (node_index[2*n+1] | 8'(1 << level));
        node_any[n]   = node_any[2*n] || node_any[2*n+1];
      end
    end
  end

  assign any   = node_any[0];
  assign more  = node_more[0];
  assign index = node_index[0];

endmodule
