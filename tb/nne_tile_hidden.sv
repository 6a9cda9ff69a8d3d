// Elaborates the tile under nne_tile_tb at another HIDDEN than the package's, for the runs of
// make bench-tile-hidden: a second root module beside the bench, whose parameter iverilog sets
// with -Pnne_tile_hidden.HIDDEN=N. The bench itself stays as signoff runs it.
module nne_tile_hidden #(
  parameter int HIDDEN = nne_pkg::HIDDEN
);

  defparam nne_tile_tb.dut.HIDDEN = HIDDEN;

  initial $display("nne_tile HIDDEN %0d", nne_tile_tb.dut.HIDDEN);

endmodule
