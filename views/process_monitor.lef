# =====================================================================
# process_monitor.lef   abstract of the process monitor macro
# =====================================================================
#
# Gated ring oscillator with its period counter, after the circuit in
# "Design and Implementation of a Time-to-Digital Converter for digital
# Silicon Photomultipliers", sections 3.4 and 3.7.

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO process_monitor
  CLASS BLOCK ;
  FOREIGN process_monitor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 120 BY 90 ;
  SYMMETRY X Y ;
  PIN gate
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1 ;
    PORT
      LAYER Metal3 ;
        RECT 0 33.50 1 33.70 ;
    END
  END gate
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1 ;
    PORT
      LAYER Metal3 ;
        RECT 0 36.86 1 37.06 ;
    END
  END enable
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 40.22 1 40.42 ;
    END
  END done
  PIN count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 41.90 1 42.10 ;
    END
  END count[0]
  PIN count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 43.58 1 43.78 ;
    END
  END count[1]
  PIN count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 45.26 1 45.46 ;
    END
  END count[2]
  PIN count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 46.94 1 47.14 ;
    END
  END count[3]
  PIN count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 48.62 1 48.82 ;
    END
  END count[4]
  PIN count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 50.30 1 50.50 ;
    END
  END count[5]
  PIN count[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 51.98 1 52.18 ;
    END
  END count[6]
  PIN count[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 53.66 1 53.86 ;
    END
  END count[7]
  PIN count[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 55.34 1 55.54 ;
    END
  END count[8]
  PIN count[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 57.02 1 57.22 ;
    END
  END count[9]
  PIN count[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 58.70 1 58.90 ;
    END
  END count[10]
  PIN count[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 60.38 1 60.58 ;
    END
  END count[11]
  PIN count[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 62.06 1 62.26 ;
    END
  END count[12]
  PIN count[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 63.74 1 63.94 ;
    END
  END count[13]
  PIN count[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 65.42 1 65.62 ;
    END
  END count[14]
  PIN count[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 ;
    PORT
      LAYER Metal3 ;
        RECT 0 67.10 1 67.30 ;
    END
  END count[15]
  PIN VDD_MON
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 30 4 40 86 ;
    END
  END VDD_MON
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 80 4 90 86 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 120 90 ;
    LAYER Metal2 ;
      RECT 1.5 0 120 90 ;
    LAYER Metal3 ;
      RECT 1.5 0 120 90 ;
    LAYER Metal4 ;
      RECT 1.5 0 120 90 ;
    LAYER Metal5 ;
      RECT 0 0 120 90 ;
    LAYER TopMetal1 ;
      RECT 0 0 25 90 ;
      RECT 45 0 75 90 ;
      RECT 95 0 120 90 ;
      RECT 25 0 45 1 ;
      RECT 25 89 45 90 ;
      RECT 75 0 95 1 ;
      RECT 75 89 95 90 ;
  END
END process_monitor

END LIBRARY
