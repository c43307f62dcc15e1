# Slice view for the test of scripts/check_targets.py
VERSION 5.8 ;
MACRO reasm_slice
  FOREIGN reasm_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN core_clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 5 0.1 5.1 ;
    END
  END core_clk
END reasm_slice
END LIBRARY
