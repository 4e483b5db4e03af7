# Tile with one mesh pin off its cluster pin and one wired mesh net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 24000 ) ;
COMPONENTS 3 ;
- u_cluster0 dpc_cluster + PLACED ( 0 2000 ) N ;
- u_cluster1 dpc_cluster + PLACED ( 20000 2000 ) N ;
- wake_gate NAND2xp33_ASAP7_75t_R + PLACED ( 19500 0 ) N ;
END COMPONENTS
PINS 9 ;
- mesh_w0_word_i_data[0] + NET mesh_w0_word_i_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 4012 ) N ;
- mesh_w0_word_i_data[1] + NET mesh_w0_word_i_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 5012 ) N ;
- mesh_w0_word_i_valid + NET mesh_w0_word_i_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 6012 ) N ;
- mesh_w0_word_o_valid + NET mesh_w0_word_o_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 7012 ) N ;
- mesh_w0_word_i_credit + NET mesh_w0_word_i_credit + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 8012 ) N ;
- mesh_e0_word_i_data[0] + NET mesh_e0_word_i_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 39904 4012 ) N ;
- mesh_e0_word_i_data[1] + NET mesh_e0_word_i_data[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 39904 5012 ) N ;
- mesh_e0_word_i_valid + NET mesh_e0_word_i_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 39904 6512 ) N ;
- mesh_e0_word_o_valid + NET mesh_e0_word_o_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 39904 7012 ) N ;
END PINS
NETS 9 ;
- mesh_w0_word_i_data[0] ( PIN mesh_w0_word_i_data[0] ) ( u_cluster0 mesh_w_word_i_data[0] ) ;
- mesh_w0_word_i_data[1] ( PIN mesh_w0_word_i_data[1] ) ( u_cluster0 mesh_w_word_i_data[1] ) ;
- mesh_w0_word_i_valid ( PIN mesh_w0_word_i_valid ) ( u_cluster0 mesh_w_word_i_valid ) ( wake_gate A ) ;
- mesh_w0_word_o_valid ( PIN mesh_w0_word_o_valid ) ( u_cluster0 mesh_w_word_o_valid ) ;
- mesh_w0_word_i_credit ( PIN mesh_w0_word_i_credit ) ( u_cluster0 mesh_w_word_i_credit ) ;
- mesh_e0_word_i_data[0] ( PIN mesh_e0_word_i_data[0] ) ( u_cluster1 mesh_e_word_i_data[0] )
  + ROUTED M4 ( 39500 4012 ) ( 39904 * ) ;
- mesh_e0_word_i_data[1] ( PIN mesh_e0_word_i_data[1] ) ( u_cluster1 mesh_e_word_i_data[1] ) ;
- mesh_e0_word_i_valid ( PIN mesh_e0_word_i_valid ) ( u_cluster1 mesh_e_word_i_valid ) ;
- mesh_e0_word_o_valid ( PIN mesh_e0_word_o_valid ) ( u_cluster1 mesh_e_word_o_valid ) ;
END NETS
END DESIGN
