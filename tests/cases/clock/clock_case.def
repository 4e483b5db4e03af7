VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59994 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 59730 FS DO 1111 BY 1 STEP 54 0 ;
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M3 ( -36 0 ) ( 36 192 ) + PLACED ( 30024 0 ) N ;
END PINS
COMPONENTS 20 ;
- chain0 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- chain1 BUFx2_ASAP7_75t_R + PLACED ( 5000 3780 ) N ;
- chain2 BUFx2_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
- chain3 BUFx2_ASAP7_75t_R + PLACED ( 11000 3780 ) N ;
- chain4 BUFx2_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
- chain5 BUFx2_ASAP7_75t_R + PLACED ( 17000 3780 ) N ;
- chain6 BUFx2_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
- chain7 BUFx2_ASAP7_75t_R + PLACED ( 23000 3780 ) N ;
- chain8 BUFx2_ASAP7_75t_R + PLACED ( 26000 1080 ) N ;
- chain9 BUFx2_ASAP7_75t_R + PLACED ( 29000 3780 ) N ;
- chain10 BUFx2_ASAP7_75t_R + PLACED ( 32000 1080 ) N ;
- chain11 BUFx2_ASAP7_75t_R + PLACED ( 35000 3780 ) N ;
- chain12 BUFx2_ASAP7_75t_R + PLACED ( 38000 1080 ) N ;
- chain13 BUFx2_ASAP7_75t_R + PLACED ( 41000 3780 ) N ;
- chain14 BUFx2_ASAP7_75t_R + PLACED ( 44000 1080 ) N ;
- chain15 BUFx2_ASAP7_75t_R + PLACED ( 47000 3780 ) N ;
- register0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 40500 ) N ;
- register1 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 40500 ) N ;
- register2 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 40500 ) N ;
- register3 DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 40500 ) N ;
END COMPONENTS
NETS 17 ;
- clk ( PIN clk ) ( chain0 A ) ( register0 CLK ) + USE CLOCK ;
- tree0 ( chain0 Y ) ( chain1 A ) + USE CLOCK ;
- tree1 ( chain1 Y ) ( chain2 A ) + USE CLOCK ;
- tree2 ( chain2 Y ) ( chain3 A ) + USE CLOCK ;
- tree3 ( chain3 Y ) ( chain4 A ) + USE CLOCK ;
- tree4 ( chain4 Y ) ( chain5 A ) + USE CLOCK ;
- tree5 ( chain5 Y ) ( chain6 A ) + USE CLOCK ;
- tree6 ( chain6 Y ) ( chain7 A ) + USE CLOCK ;
- tree7 ( chain7 Y ) ( chain8 A ) + USE CLOCK ;
- tree8 ( chain8 Y ) ( chain9 A ) + USE CLOCK ;
- tree9 ( chain9 Y ) ( chain10 A ) + USE CLOCK ;
- tree10 ( chain10 Y ) ( chain11 A ) + USE CLOCK ;
- tree11 ( chain11 Y ) ( chain12 A ) + USE CLOCK ;
- tree12 ( chain12 Y ) ( chain13 A ) + USE CLOCK ;
- tree13 ( chain13 Y ) ( chain14 A ) + USE CLOCK ;
- tree14 ( chain14 Y ) ( chain15 A ) + USE CLOCK ;
- leaf ( chain15 Y ) ( register1 CLK ) ( register2 CLK ) ( register3 CLK ) + USE CLOCK ;
END NETS
END DESIGN
