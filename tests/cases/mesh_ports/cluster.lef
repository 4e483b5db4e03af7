# Cluster stand-in for the mesh port case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dpc_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 10.000 0.000 10.032 0.192 ;
    END
  END clk
  PIN mesh_w_word_i_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 0.192 2.024 ;
    END
  END mesh_w_word_i_data[0]
  PIN mesh_w_word_i_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.000 0.192 3.024 ;
    END
  END mesh_w_word_i_data[1]
  PIN mesh_w_word_i_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.000 0.192 4.024 ;
    END
  END mesh_w_word_i_valid
  PIN mesh_w_word_o_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.000 0.192 5.024 ;
    END
  END mesh_w_word_o_valid
  PIN mesh_w_word_i_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.000 0.192 6.024 ;
    END
  END mesh_w_word_i_credit
  PIN mesh_e_word_i_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.808 2.000 20.000 2.024 ;
    END
  END mesh_e_word_i_data[0]
  PIN mesh_e_word_i_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.808 3.000 20.000 3.024 ;
    END
  END mesh_e_word_i_data[1]
  PIN mesh_e_word_i_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.808 4.000 20.000 4.024 ;
    END
  END mesh_e_word_i_valid
  PIN mesh_e_word_o_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.808 5.000 20.000 5.024 ;
    END
  END mesh_e_word_o_valid
END dpc_cluster

END LIBRARY
