# base layout: one macro, 100 cells and fill
VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 106 ;
    - u_ram.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
    - _0_ INVx1_ASAP7_75t_L + PLACED ( 10000 35000 ) N ;
    - _1_ BUFx2_ASAP7_75t_L + PLACED ( 10432 35000 ) N ;
    - _2_ INVx1_ASAP7_75t_L + PLACED ( 10864 35000 ) N ;
    - _3_ BUFx2_ASAP7_75t_L + PLACED ( 11296 35000 ) N ;
    - _4_ INVx1_ASAP7_75t_L + PLACED ( 11728 35000 ) N ;
    - _5_ BUFx2_ASAP7_75t_L + PLACED ( 12160 35000 ) N ;
    - _6_ INVx1_ASAP7_75t_L + PLACED ( 12592 35000 ) N ;
    - _7_ BUFx2_ASAP7_75t_L + PLACED ( 13024 35000 ) N ;
    - _8_ INVx1_ASAP7_75t_L + PLACED ( 13456 35000 ) N ;
    - _9_ BUFx2_ASAP7_75t_L + PLACED ( 13888 35000 ) N ;
    - _10_ INVx1_ASAP7_75t_L + PLACED ( 14320 35000 ) N ;
    - _11_ BUFx2_ASAP7_75t_L + PLACED ( 14752 35000 ) N ;
    - _12_ INVx1_ASAP7_75t_L + PLACED ( 15184 35000 ) N ;
    - _13_ BUFx2_ASAP7_75t_L + PLACED ( 15616 35000 ) N ;
    - _14_ INVx1_ASAP7_75t_L + PLACED ( 16048 35000 ) N ;
    - _15_ BUFx2_ASAP7_75t_L + PLACED ( 16480 35000 ) N ;
    - _16_ INVx1_ASAP7_75t_L + PLACED ( 16912 35000 ) N ;
    - _17_ BUFx2_ASAP7_75t_L + PLACED ( 17344 35000 ) N ;
    - _18_ INVx1_ASAP7_75t_L + PLACED ( 17776 35000 ) N ;
    - _19_ BUFx2_ASAP7_75t_L + PLACED ( 18208 35000 ) N ;
    - _20_ INVx1_ASAP7_75t_L + PLACED ( 10000 35270 ) FS ;
    - _21_ BUFx2_ASAP7_75t_L + PLACED ( 10432 35270 ) FS ;
    - _22_ INVx1_ASAP7_75t_L + PLACED ( 10864 35270 ) FS ;
    - _23_ BUFx2_ASAP7_75t_L + PLACED ( 11296 35270 ) FS ;
    - _24_ INVx1_ASAP7_75t_L + PLACED ( 11728 35270 ) FS ;
    - _25_ BUFx2_ASAP7_75t_L + PLACED ( 12160 35270 ) FS ;
    - _26_ INVx1_ASAP7_75t_L + PLACED ( 12592 35270 ) FS ;
    - _27_ BUFx2_ASAP7_75t_L + PLACED ( 13024 35270 ) FS ;
    - _28_ INVx1_ASAP7_75t_L + PLACED ( 13456 35270 ) FS ;
    - _29_ BUFx2_ASAP7_75t_L + PLACED ( 13888 35270 ) FS ;
    - _30_ INVx1_ASAP7_75t_L + PLACED ( 14320 35270 ) FS ;
    - _31_ BUFx2_ASAP7_75t_L + PLACED ( 14752 35270 ) FS ;
    - _32_ INVx1_ASAP7_75t_L + PLACED ( 15184 35270 ) FS ;
    - _33_ BUFx2_ASAP7_75t_L + PLACED ( 15616 35270 ) FS ;
    - _34_ INVx1_ASAP7_75t_L + PLACED ( 16048 35270 ) FS ;
    - _35_ BUFx2_ASAP7_75t_L + PLACED ( 16480 35270 ) FS ;
    - _36_ INVx1_ASAP7_75t_L + PLACED ( 16912 35270 ) FS ;
    - _37_ BUFx2_ASAP7_75t_L + PLACED ( 17344 35270 ) FS ;
    - _38_ INVx1_ASAP7_75t_L + PLACED ( 17776 35270 ) FS ;
    - _39_ BUFx2_ASAP7_75t_L + PLACED ( 18208 35270 ) FS ;
    - _40_ INVx1_ASAP7_75t_L + PLACED ( 10000 35540 ) N ;
    - _41_ BUFx2_ASAP7_75t_L + PLACED ( 10432 35540 ) N ;
    - _42_ INVx1_ASAP7_75t_L + PLACED ( 10864 35540 ) N ;
    - _43_ BUFx2_ASAP7_75t_L + PLACED ( 11296 35540 ) N ;
    - _44_ INVx1_ASAP7_75t_L + PLACED ( 11728 35540 ) N ;
    - _45_ BUFx2_ASAP7_75t_L + PLACED ( 12160 35540 ) N ;
    - _46_ INVx1_ASAP7_75t_L + PLACED ( 12592 35540 ) N ;
    - _47_ BUFx2_ASAP7_75t_L + PLACED ( 13024 35540 ) N ;
    - _48_ INVx1_ASAP7_75t_L + PLACED ( 13456 35540 ) N ;
    - _49_ BUFx2_ASAP7_75t_L + PLACED ( 13888 35540 ) N ;
    - _50_ INVx1_ASAP7_75t_L + PLACED ( 14320 35540 ) N ;
    - _51_ BUFx2_ASAP7_75t_L + PLACED ( 14752 35540 ) N ;
    - _52_ INVx1_ASAP7_75t_L + PLACED ( 15184 35540 ) N ;
    - _53_ BUFx2_ASAP7_75t_L + PLACED ( 15616 35540 ) N ;
    - _54_ INVx1_ASAP7_75t_L + PLACED ( 16048 35540 ) N ;
    - _55_ BUFx2_ASAP7_75t_L + PLACED ( 16480 35540 ) N ;
    - _56_ INVx1_ASAP7_75t_L + PLACED ( 16912 35540 ) N ;
    - _57_ BUFx2_ASAP7_75t_L + PLACED ( 17344 35540 ) N ;
    - _58_ INVx1_ASAP7_75t_L + PLACED ( 17776 35540 ) N ;
    - _59_ BUFx2_ASAP7_75t_L + PLACED ( 18208 35540 ) N ;
    - _60_ INVx1_ASAP7_75t_L + PLACED ( 10000 35810 ) FS ;
    - _61_ BUFx2_ASAP7_75t_L + PLACED ( 10432 35810 ) FS ;
    - _62_ INVx1_ASAP7_75t_L + PLACED ( 10864 35810 ) FS ;
    - _63_ BUFx2_ASAP7_75t_L + PLACED ( 11296 35810 ) FS ;
    - _64_ INVx1_ASAP7_75t_L + PLACED ( 11728 35810 ) FS ;
    - _65_ BUFx2_ASAP7_75t_L + PLACED ( 12160 35810 ) FS ;
    - _66_ INVx1_ASAP7_75t_L + PLACED ( 12592 35810 ) FS ;
    - _67_ BUFx2_ASAP7_75t_L + PLACED ( 13024 35810 ) FS ;
    - _68_ INVx1_ASAP7_75t_L + PLACED ( 13456 35810 ) FS ;
    - _69_ BUFx2_ASAP7_75t_L + PLACED ( 13888 35810 ) FS ;
    - _70_ INVx1_ASAP7_75t_L + PLACED ( 14320 35810 ) FS ;
    - _71_ BUFx2_ASAP7_75t_L + PLACED ( 14752 35810 ) FS ;
    - _72_ INVx1_ASAP7_75t_L + PLACED ( 15184 35810 ) FS ;
    - _73_ BUFx2_ASAP7_75t_L + PLACED ( 15616 35810 ) FS ;
    - _74_ INVx1_ASAP7_75t_L + PLACED ( 16048 35810 ) FS ;
    - _75_ BUFx2_ASAP7_75t_L + PLACED ( 16480 35810 ) FS ;
    - _76_ INVx1_ASAP7_75t_L + PLACED ( 16912 35810 ) FS ;
    - _77_ BUFx2_ASAP7_75t_L + PLACED ( 17344 35810 ) FS ;
    - _78_ INVx1_ASAP7_75t_L + PLACED ( 17776 35810 ) FS ;
    - _79_ BUFx2_ASAP7_75t_L + PLACED ( 18208 35810 ) FS ;
    - _80_ INVx1_ASAP7_75t_L + PLACED ( 10000 36080 ) N ;
    - _81_ BUFx2_ASAP7_75t_L + PLACED ( 10432 36080 ) N ;
    - _82_ INVx1_ASAP7_75t_L + PLACED ( 10864 36080 ) N ;
    - _83_ BUFx2_ASAP7_75t_L + PLACED ( 11296 36080 ) N ;
    - _84_ INVx1_ASAP7_75t_L + PLACED ( 11728 36080 ) N ;
    - _85_ BUFx2_ASAP7_75t_L + PLACED ( 12160 36080 ) N ;
    - _86_ INVx1_ASAP7_75t_L + PLACED ( 12592 36080 ) N ;
    - _87_ BUFx2_ASAP7_75t_L + PLACED ( 13024 36080 ) N ;
    - _88_ INVx1_ASAP7_75t_L + PLACED ( 13456 36080 ) N ;
    - _89_ BUFx2_ASAP7_75t_L + PLACED ( 13888 36080 ) N ;
    - _90_ INVx1_ASAP7_75t_L + PLACED ( 14320 36080 ) N ;
    - _91_ BUFx2_ASAP7_75t_L + PLACED ( 14752 36080 ) N ;
    - _92_ INVx1_ASAP7_75t_L + PLACED ( 15184 36080 ) N ;
    - _93_ BUFx2_ASAP7_75t_L + PLACED ( 15616 36080 ) N ;
    - _94_ INVx1_ASAP7_75t_L + PLACED ( 16048 36080 ) N ;
    - _95_ BUFx2_ASAP7_75t_L + PLACED ( 16480 36080 ) N ;
    - _96_ INVx1_ASAP7_75t_L + PLACED ( 16912 36080 ) N ;
    - _97_ BUFx2_ASAP7_75t_L + PLACED ( 17344 36080 ) N ;
    - _98_ INVx1_ASAP7_75t_L + PLACED ( 17776 36080 ) N ;
    - _99_ BUFx2_ASAP7_75t_L + PLACED ( 18208 36080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 20000 35000 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 20108 35000 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 20216 35000 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_L + PLACED ( 20324 35000 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_L + PLACED ( 20432 35000 ) N ;
END COMPONENTS
END DESIGN
