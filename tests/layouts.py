#!/usr/bin/env python3
"""Write the small hand-made layouts that the checks' tests read, at test time."""
import argparse
import sys
from pathlib import Path

# A two-strap grid, Metal5 across and TopMetal1 up, with one via stack where they cross.
EM_GRID = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_4000_2200_2_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 470 530 420  + ROWCOL 2 4  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) via5_6_4000_2200_2_4_840_840 ;
END SPECIALNETS
END DESIGN
"""

# A lane-shaped block with its pins, a few cells and the nets between them.
FLOORPLAN_LANE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ixr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1670000 535000 ) ;

ROW ROW_0 CoreSite 10080 10080 N DO 3437 BY 136 STEP 480 3780 ;

COMPONENTS 6 ;
- u_measured/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 332820 ) N ;
- u_reconstructed/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 814560 332820 ) N ;
- u_estimate/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 10080 ) FS ;
- u_ports/down_data_reg sg13g2_sdfrbp_1 + PLACED ( 1500000 21420 ) N ;
- u_ports/up_data_reg sg13g2_sdfrbp_1 + PLACED ( 1500000 25200 ) FS ;
- u_ports/up_buffer sg13g2_buf_1 + PLACED ( 1540000 21420 ) N ;
END COMPONENTS

PINS 9 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal4 ( -150 -300 ) ( 150 300 ) + PLACED ( 1670000 100000 ) W ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -300 ) ( 150 300 ) + PLACED ( 1670000 120000 ) W ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -300 ) ( 150 300 ) + PLACED ( 1670000 140000 ) W ;
- up_data[0] + NET up_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -150 -300 ) ( 150 300 ) + PLACED ( 1670000 160000 ) W ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -300 ) ( 150 300 ) + PLACED ( 1600000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -300 ) ( 150 300 ) + PLACED ( 1580000 0 ) N ;
- down_data[0] + NET down_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -300 ) ( 150 300 ) + PLACED ( 1560000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
  + LAYER TopMetal1 ( -1000 -257040 ) ( 1000 257040 ) + FIXED ( 400000 267120 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
  + LAYER TopMetal1 ( -1000 -257040 ) ( 1000 257040 ) + FIXED ( 500000 267120 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 400000 10080 ) ( 400000 524160 )
    NEW Metal5 2000 + SHAPE STRIPE ( 10080 300000 ) ( 1659840 300000 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 500000 10080 ) ( 500000 524160 )
    NEW Metal5 2000 + SHAPE STRIPE ( 10080 310000 ) ( 1659840 310000 )
  + USE GROUND ;
END SPECIALNETS

NETS 8 ;
- clk ( PIN clk ) ( u_ports/down_data_reg CLK ) ( u_ports/up_data_reg CLK ) + USE CLOCK ;
- rst_n ( PIN rst_n ) ( u_ports/down_data_reg RESET_B ) ( u_ports/up_data_reg RESET_B ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_ports/down_data_reg SCE ) ( u_ports/up_data_reg SCE ) + USE SIGNAL ;
- down_data[0] ( PIN down_data[0] ) ( u_ports/down_data_reg D ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_ports/down_data_reg SCD ) + USE SIGNAL ;
- down_word ( u_ports/down_data_reg Q ) ( u_ports/up_data_reg D ) ( u_ports/up_data_reg SCD ) ( u_measured/u_macro A_MEN ) + USE SIGNAL ;
- up_word ( u_ports/up_data_reg Q ) ( u_ports/up_buffer A ) ( PIN scan_out[0] ) + USE SIGNAL ;
- up_data[0] ( u_ports/up_buffer X ) ( PIN up_data[0] ) + USE SIGNAL ;
END NETS

END DESIGN
"""

LAYOUTS = {"em_grid": EM_GRID, "floorplan_lane": FLOORPLAN_LANE}


def write(name, path):
    Path(path).write_text(LAYOUTS[name])
    return Path(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("name", choices=sorted(LAYOUTS))
    parser.add_argument("out", help="the DEF file to write")
    arguments = parser.parse_args()
    write(arguments.name, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
