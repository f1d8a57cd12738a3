// Netlist without the tile, meant to fail the flat link
module rtr_tile_spare (clk);
  input clk;
endmodule
