# ----------------------------------------------------------------------------
# scan_paths_partition.lef : partition scan pins for the top test netlist
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO csu_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END core_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[1]
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END csu_partition

END LIBRARY
