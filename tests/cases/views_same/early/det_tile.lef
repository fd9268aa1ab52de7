# A two-pin abstract for the views comparison's bad case (written by hand).
MACRO det_tile
  SIZE 10 BY 10 ;
  PIN clk
    PORT
      LAYER M4 ;
        RECT 0 1 0.1 1.1 ;
    END
  END clk
END det_tile
