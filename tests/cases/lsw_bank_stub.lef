# =============================================================================
# lsw_bank_stub.lef : small stand-in for the bank's abstract
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lsw_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 12 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 0.000 2.012 0.084 ;
    END
  END clk
  PIN ins_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.420 0.000 2.444 0.084 ;
    END
  END ins_valid
  PIN tex_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.852 0.000 2.876 0.084 ;
    END
  END tex_valid
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.284 0.000 3.308 0.084 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.000 30.000 4.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.000 30.000 6.288 ;
    END
  END VSS
END lsw_bank
END LIBRARY
