# Bad abstract: M3 closed over the keep-out, M5 open beyond it, and one pin fault of each kind
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO occupancy_monitor
  FOREIGN occupancy_monitor 0 0 ;
  CLASS BLOCK ;
  SIZE 285.93 BY 190.62 ;
  PIN delta_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.032 0.24 100.056 ;
    END
  END delta_valid[0]
  PIN event_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  285.69 20.016 285.93 20.04 ;
    END
  END event_valid
  PIN snapshot_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  285.69 160.032 285.93 160.056 ;
    END
  END snapshot_data[0]
  PIN config_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.016 10 20.04 10.24 ;
    END
  END config_in_valid
  PIN spare_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  60.016 0 60.048 0.24 ;
    END
  END spare_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.91 2.151 7.41 188.469 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  2.151 5.91 283.779 7.41 ;
      LAYER M9 ;
        RECT  8.41 2.151 9.91 188.469 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 285.93 152.28 ;
     RECT  0 152.28 247.59 190.62 ;
    LAYER M2 ;
     RECT  0 0 285.93 152.28 ;
     RECT  0 152.28 247.59 190.62 ;
    LAYER M3 ;
     RECT  0 0 285.93 190.62 ;
    LAYER M4 ;
     RECT  0 0 285.93 152.28 ;
     RECT  0 152.28 247.59 190.62 ;
    LAYER M5 ;
     RECT  0 0 285.93 152.28 ;
    LAYER M6 ;
     RECT  0 0 285.93 190.62 ;
  END
END occupancy_monitor
END LIBRARY
