#!/usr/bin/env python3
# Writes eco_count_start.def and eco_count_bad.def: the bad revision adds 260 cells, removes, resizes
# and moves one each, and places fresh fill, which the count must leave out.
import os

HERE = os.path.dirname(os.path.abspath(__file__))
HEADER = """# Written by tests/cases/eco_count_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 50000 ) ;

"""


def write(name, components):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write(HEADER)
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for line in components:
            handle.write(line + "\n")
        handle.write("END COMPONENTS\n\nEND DESIGN\n")


start = [f"- _{i:06d}_ NAND2x1_ASAP7_75t_R + PLACED ( {1080 + 540 * i} 2160 ) N ;" for i in range(8)]
start.append("- flag_q\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 3240 ) FS ;")
start.append("- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;")
write("eco_count_start.def", start)

bad = [line for line in start[1:] if "FILLER" not in line]
bad[0] = bad[0].replace("NAND2x1", "NAND2x2")
bad[1] = bad[1].replace("( 2160 2160 )", "( 2214 2160 )")
bad += [f"- eco_cell_{i} INVx1_ASAP7_75t_R\n  + PLACED ( {540 * (i % 300)} {3240 + 1080 * (i // 300)} ) N ;"
        for i in range(260)]
bad.append("- FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;")
write("eco_count_bad.def", bad)
