#!/usr/bin/env python3
"""Writes start.def and final.def: the final moves one macro and drops one strap."""
import sys
from pathlib import Path

HEAD = """VERSION 5.8 ;
DESIGN ldr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 136512 98280 ) ;
COMPONENTS 3 ;
    - u_ring_b0.u_macro fakeregfile_128x64 + FIXED ( %d 2160 ) N ;
    - u_filter_m0.u_macro fakeregfile_128x64 + FIXED ( 95596 63600 ) FN ;
    - _00001_ INVx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 68256 98220 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 69120 98220 ) S ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 576 + SHAPE STRIPE ( 0 10000 ) ( 136512 10000 )
      NEW M5 576 + SHAPE STRIPE ( 0 30000 ) ( 136512 30000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 576 + SHAPE STRIPE ( 0 20000 ) ( 136512 20000 )%s ;
END SPECIALNETS
END DESIGN
"""


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else Path(__file__).parent)
    strap = "\n      NEW M5 576 + SHAPE STRIPE ( 0 40000 ) ( 136512 40000 )"
    (folder / "start.def").write_text(HEAD % (2188, strap))
    (folder / "final.def").write_text(HEAD % (2296, ""))


if __name__ == "__main__":
    main()
