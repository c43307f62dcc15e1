# Made-up cell and SRAM sizes for the test of scripts/check_targets.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END asap7sc7p5t

MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 2 BY 1 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_L

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 2 BY 1 ;
END INVx1_ASAP7_75t_SL

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 4 BY 1 ;
END BUFx2_ASAP7_75t_L

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 4 BY 1 ;
END BUFx2_ASAP7_75t_SL

MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 10 BY 1 ;
END DFFHQNx1_ASAP7_75t_L

MACRO FILLER_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 1 BY 1 ;
END FILLER_ASAP7_75t_SL

MACRO DECAPx1_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 2 BY 1 ;
END DECAPx1_ASAP7_75t_SL

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 1 BY 1 ;
END TAPCELL_ASAP7_75t_L

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 5 BY 4 ;
END fakeregfile_128x64

END LIBRARY
