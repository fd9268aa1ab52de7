module det_tile_placed (clk,
    rst_n);
 input clk;
 input rst_n;

endmodule
