# Written by tests/cases/eco_count_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 50000 ) ;

COMPONENTS 10 ;
- _000000_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- _000001_ NAND2x1_ASAP7_75t_R + PLACED ( 1620 2160 ) N ;
- _000002_ NAND2x1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
- _000003_ NAND2x1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
- _000004_ NAND2x1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
- _000005_ NAND2x1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
- _000006_ NAND2x1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
- _000007_ NAND2x1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
- flag_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 3240 ) FS ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
END COMPONENTS

END DESIGN
