// One register stage on each scan chain of a slice, at each end, placed by the edge pins of that slice's chains.
// The scan ports keep the functional port budget in func mode; from the pins of the north and south edges a slice
// of the middle rows is too far for a port path to reach its scan pins in one budget, so the chains of the slices
// are registered at the top. The stages are plain flops, not scan flops: in shift mode they lengthen each
// slice chain by two, and they are never stitched into a chain of the top.
module nhr_scan_pipe
  import nhr_pkg::*;
(
  input  logic clk,
  input  logic [SLICE_CHAINS-1:0] chain_in,
  output logic [SLICE_CHAINS-1:0] to_slice,
  input  logic [SLICE_CHAINS-1:0] from_slice,
  output logic [SLICE_CHAINS-1:0] chain_out
);

  always_ff @(posedge clk) begin
    to_slice <= chain_in;
    chain_out <= from_slice;
  end

endmodule
