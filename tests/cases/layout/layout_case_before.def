VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59994 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 59730 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- memory fakeram_256x64 + PLACED ( 2000 2160 ) N ;
- logic1 NAND2x1_ASAP7_75t_SL + PLACED ( 35000 23760 ) N ;
- logic2 NAND2x1_ASAP7_75t_SL + PLACED ( 35000 29700 ) N ;
- logic3 NAND2x1_ASAP7_75t_SL + PLACED ( 35000 35640 ) N ;
- logic4 NAND2x1_ASAP7_75t_SL + PLACED ( 35000 41580 ) N ;
- logic5 NAND2x1_ASAP7_75t_R + PLACED ( 35000 47520 ) N ;
- logic6 NAND2x1_ASAP7_75t_R + PLACED ( 35000 53460 ) N ;
END COMPONENTS
END DESIGN
