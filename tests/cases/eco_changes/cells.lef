VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_SL
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_L
MACRO BUFx4_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END BUFx4_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_L
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.648 BY 32.4 ;
END fakeregfile_128x64
END LIBRARY
