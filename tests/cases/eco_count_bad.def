# Written by tests/cases/eco_count_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 50000 ) ;

COMPONENTS 269 ;
- _000001_ NAND2x2_ASAP7_75t_R + PLACED ( 1620 2160 ) N ;
- _000002_ NAND2x1_ASAP7_75t_R + PLACED ( 2214 2160 ) N ;
- _000003_ NAND2x1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
- _000004_ NAND2x1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
- _000005_ NAND2x1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
- _000006_ NAND2x1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
- _000007_ NAND2x1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
- flag_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 3240 ) FS ;
- eco_cell_0 INVx1_ASAP7_75t_R
  + PLACED ( 0 3240 ) N ;
- eco_cell_1 INVx1_ASAP7_75t_R
  + PLACED ( 540 3240 ) N ;
- eco_cell_2 INVx1_ASAP7_75t_R
  + PLACED ( 1080 3240 ) N ;
- eco_cell_3 INVx1_ASAP7_75t_R
  + PLACED ( 1620 3240 ) N ;
- eco_cell_4 INVx1_ASAP7_75t_R
  + PLACED ( 2160 3240 ) N ;
- eco_cell_5 INVx1_ASAP7_75t_R
  + PLACED ( 2700 3240 ) N ;
- eco_cell_6 INVx1_ASAP7_75t_R
  + PLACED ( 3240 3240 ) N ;
- eco_cell_7 INVx1_ASAP7_75t_R
  + PLACED ( 3780 3240 ) N ;
- eco_cell_8 INVx1_ASAP7_75t_R
  + PLACED ( 4320 3240 ) N ;
- eco_cell_9 INVx1_ASAP7_75t_R
  + PLACED ( 4860 3240 ) N ;
- eco_cell_10 INVx1_ASAP7_75t_R
  + PLACED ( 5400 3240 ) N ;
- eco_cell_11 INVx1_ASAP7_75t_R
  + PLACED ( 5940 3240 ) N ;
- eco_cell_12 INVx1_ASAP7_75t_R
  + PLACED ( 6480 3240 ) N ;
- eco_cell_13 INVx1_ASAP7_75t_R
  + PLACED ( 7020 3240 ) N ;
- eco_cell_14 INVx1_ASAP7_75t_R
  + PLACED ( 7560 3240 ) N ;
- eco_cell_15 INVx1_ASAP7_75t_R
  + PLACED ( 8100 3240 ) N ;
- eco_cell_16 INVx1_ASAP7_75t_R
  + PLACED ( 8640 3240 ) N ;
- eco_cell_17 INVx1_ASAP7_75t_R
  + PLACED ( 9180 3240 ) N ;
- eco_cell_18 INVx1_ASAP7_75t_R
  + PLACED ( 9720 3240 ) N ;
- eco_cell_19 INVx1_ASAP7_75t_R
  + PLACED ( 10260 3240 ) N ;
- eco_cell_20 INVx1_ASAP7_75t_R
  + PLACED ( 10800 3240 ) N ;
- eco_cell_21 INVx1_ASAP7_75t_R
  + PLACED ( 11340 3240 ) N ;
- eco_cell_22 INVx1_ASAP7_75t_R
  + PLACED ( 11880 3240 ) N ;
- eco_cell_23 INVx1_ASAP7_75t_R
  + PLACED ( 12420 3240 ) N ;
- eco_cell_24 INVx1_ASAP7_75t_R
  + PLACED ( 12960 3240 ) N ;
- eco_cell_25 INVx1_ASAP7_75t_R
  + PLACED ( 13500 3240 ) N ;
- eco_cell_26 INVx1_ASAP7_75t_R
  + PLACED ( 14040 3240 ) N ;
- eco_cell_27 INVx1_ASAP7_75t_R
  + PLACED ( 14580 3240 ) N ;
- eco_cell_28 INVx1_ASAP7_75t_R
  + PLACED ( 15120 3240 ) N ;
- eco_cell_29 INVx1_ASAP7_75t_R
  + PLACED ( 15660 3240 ) N ;
- eco_cell_30 INVx1_ASAP7_75t_R
  + PLACED ( 16200 3240 ) N ;
- eco_cell_31 INVx1_ASAP7_75t_R
  + PLACED ( 16740 3240 ) N ;
- eco_cell_32 INVx1_ASAP7_75t_R
  + PLACED ( 17280 3240 ) N ;
- eco_cell_33 INVx1_ASAP7_75t_R
  + PLACED ( 17820 3240 ) N ;
- eco_cell_34 INVx1_ASAP7_75t_R
  + PLACED ( 18360 3240 ) N ;
- eco_cell_35 INVx1_ASAP7_75t_R
  + PLACED ( 18900 3240 ) N ;
- eco_cell_36 INVx1_ASAP7_75t_R
  + PLACED ( 19440 3240 ) N ;
- eco_cell_37 INVx1_ASAP7_75t_R
  + PLACED ( 19980 3240 ) N ;
- eco_cell_38 INVx1_ASAP7_75t_R
  + PLACED ( 20520 3240 ) N ;
- eco_cell_39 INVx1_ASAP7_75t_R
  + PLACED ( 21060 3240 ) N ;
- eco_cell_40 INVx1_ASAP7_75t_R
  + PLACED ( 21600 3240 ) N ;
- eco_cell_41 INVx1_ASAP7_75t_R
  + PLACED ( 22140 3240 ) N ;
- eco_cell_42 INVx1_ASAP7_75t_R
  + PLACED ( 22680 3240 ) N ;
- eco_cell_43 INVx1_ASAP7_75t_R
  + PLACED ( 23220 3240 ) N ;
- eco_cell_44 INVx1_ASAP7_75t_R
  + PLACED ( 23760 3240 ) N ;
- eco_cell_45 INVx1_ASAP7_75t_R
  + PLACED ( 24300 3240 ) N ;
- eco_cell_46 INVx1_ASAP7_75t_R
  + PLACED ( 24840 3240 ) N ;
- eco_cell_47 INVx1_ASAP7_75t_R
  + PLACED ( 25380 3240 ) N ;
- eco_cell_48 INVx1_ASAP7_75t_R
  + PLACED ( 25920 3240 ) N ;
- eco_cell_49 INVx1_ASAP7_75t_R
  + PLACED ( 26460 3240 ) N ;
- eco_cell_50 INVx1_ASAP7_75t_R
  + PLACED ( 27000 3240 ) N ;
- eco_cell_51 INVx1_ASAP7_75t_R
  + PLACED ( 27540 3240 ) N ;
- eco_cell_52 INVx1_ASAP7_75t_R
  + PLACED ( 28080 3240 ) N ;
- eco_cell_53 INVx1_ASAP7_75t_R
  + PLACED ( 28620 3240 ) N ;
- eco_cell_54 INVx1_ASAP7_75t_R
  + PLACED ( 29160 3240 ) N ;
- eco_cell_55 INVx1_ASAP7_75t_R
  + PLACED ( 29700 3240 ) N ;
- eco_cell_56 INVx1_ASAP7_75t_R
  + PLACED ( 30240 3240 ) N ;
- eco_cell_57 INVx1_ASAP7_75t_R
  + PLACED ( 30780 3240 ) N ;
- eco_cell_58 INVx1_ASAP7_75t_R
  + PLACED ( 31320 3240 ) N ;
- eco_cell_59 INVx1_ASAP7_75t_R
  + PLACED ( 31860 3240 ) N ;
- eco_cell_60 INVx1_ASAP7_75t_R
  + PLACED ( 32400 3240 ) N ;
- eco_cell_61 INVx1_ASAP7_75t_R
  + PLACED ( 32940 3240 ) N ;
- eco_cell_62 INVx1_ASAP7_75t_R
  + PLACED ( 33480 3240 ) N ;
- eco_cell_63 INVx1_ASAP7_75t_R
  + PLACED ( 34020 3240 ) N ;
- eco_cell_64 INVx1_ASAP7_75t_R
  + PLACED ( 34560 3240 ) N ;
- eco_cell_65 INVx1_ASAP7_75t_R
  + PLACED ( 35100 3240 ) N ;
- eco_cell_66 INVx1_ASAP7_75t_R
  + PLACED ( 35640 3240 ) N ;
- eco_cell_67 INVx1_ASAP7_75t_R
  + PLACED ( 36180 3240 ) N ;
- eco_cell_68 INVx1_ASAP7_75t_R
  + PLACED ( 36720 3240 ) N ;
- eco_cell_69 INVx1_ASAP7_75t_R
  + PLACED ( 37260 3240 ) N ;
- eco_cell_70 INVx1_ASAP7_75t_R
  + PLACED ( 37800 3240 ) N ;
- eco_cell_71 INVx1_ASAP7_75t_R
  + PLACED ( 38340 3240 ) N ;
- eco_cell_72 INVx1_ASAP7_75t_R
  + PLACED ( 38880 3240 ) N ;
- eco_cell_73 INVx1_ASAP7_75t_R
  + PLACED ( 39420 3240 ) N ;
- eco_cell_74 INVx1_ASAP7_75t_R
  + PLACED ( 39960 3240 ) N ;
- eco_cell_75 INVx1_ASAP7_75t_R
  + PLACED ( 40500 3240 ) N ;
- eco_cell_76 INVx1_ASAP7_75t_R
  + PLACED ( 41040 3240 ) N ;
- eco_cell_77 INVx1_ASAP7_75t_R
  + PLACED ( 41580 3240 ) N ;
- eco_cell_78 INVx1_ASAP7_75t_R
  + PLACED ( 42120 3240 ) N ;
- eco_cell_79 INVx1_ASAP7_75t_R
  + PLACED ( 42660 3240 ) N ;
- eco_cell_80 INVx1_ASAP7_75t_R
  + PLACED ( 43200 3240 ) N ;
- eco_cell_81 INVx1_ASAP7_75t_R
  + PLACED ( 43740 3240 ) N ;
- eco_cell_82 INVx1_ASAP7_75t_R
  + PLACED ( 44280 3240 ) N ;
- eco_cell_83 INVx1_ASAP7_75t_R
  + PLACED ( 44820 3240 ) N ;
- eco_cell_84 INVx1_ASAP7_75t_R
  + PLACED ( 45360 3240 ) N ;
- eco_cell_85 INVx1_ASAP7_75t_R
  + PLACED ( 45900 3240 ) N ;
- eco_cell_86 INVx1_ASAP7_75t_R
  + PLACED ( 46440 3240 ) N ;
- eco_cell_87 INVx1_ASAP7_75t_R
  + PLACED ( 46980 3240 ) N ;
- eco_cell_88 INVx1_ASAP7_75t_R
  + PLACED ( 47520 3240 ) N ;
- eco_cell_89 INVx1_ASAP7_75t_R
  + PLACED ( 48060 3240 ) N ;
- eco_cell_90 INVx1_ASAP7_75t_R
  + PLACED ( 48600 3240 ) N ;
- eco_cell_91 INVx1_ASAP7_75t_R
  + PLACED ( 49140 3240 ) N ;
- eco_cell_92 INVx1_ASAP7_75t_R
  + PLACED ( 49680 3240 ) N ;
- eco_cell_93 INVx1_ASAP7_75t_R
  + PLACED ( 50220 3240 ) N ;
- eco_cell_94 INVx1_ASAP7_75t_R
  + PLACED ( 50760 3240 ) N ;
- eco_cell_95 INVx1_ASAP7_75t_R
  + PLACED ( 51300 3240 ) N ;
- eco_cell_96 INVx1_ASAP7_75t_R
  + PLACED ( 51840 3240 ) N ;
- eco_cell_97 INVx1_ASAP7_75t_R
  + PLACED ( 52380 3240 ) N ;
- eco_cell_98 INVx1_ASAP7_75t_R
  + PLACED ( 52920 3240 ) N ;
- eco_cell_99 INVx1_ASAP7_75t_R
  + PLACED ( 53460 3240 ) N ;
- eco_cell_100 INVx1_ASAP7_75t_R
  + PLACED ( 54000 3240 ) N ;
- eco_cell_101 INVx1_ASAP7_75t_R
  + PLACED ( 54540 3240 ) N ;
- eco_cell_102 INVx1_ASAP7_75t_R
  + PLACED ( 55080 3240 ) N ;
- eco_cell_103 INVx1_ASAP7_75t_R
  + PLACED ( 55620 3240 ) N ;
- eco_cell_104 INVx1_ASAP7_75t_R
  + PLACED ( 56160 3240 ) N ;
- eco_cell_105 INVx1_ASAP7_75t_R
  + PLACED ( 56700 3240 ) N ;
- eco_cell_106 INVx1_ASAP7_75t_R
  + PLACED ( 57240 3240 ) N ;
- eco_cell_107 INVx1_ASAP7_75t_R
  + PLACED ( 57780 3240 ) N ;
- eco_cell_108 INVx1_ASAP7_75t_R
  + PLACED ( 58320 3240 ) N ;
- eco_cell_109 INVx1_ASAP7_75t_R
  + PLACED ( 58860 3240 ) N ;
- eco_cell_110 INVx1_ASAP7_75t_R
  + PLACED ( 59400 3240 ) N ;
- eco_cell_111 INVx1_ASAP7_75t_R
  + PLACED ( 59940 3240 ) N ;
- eco_cell_112 INVx1_ASAP7_75t_R
  + PLACED ( 60480 3240 ) N ;
- eco_cell_113 INVx1_ASAP7_75t_R
  + PLACED ( 61020 3240 ) N ;
- eco_cell_114 INVx1_ASAP7_75t_R
  + PLACED ( 61560 3240 ) N ;
- eco_cell_115 INVx1_ASAP7_75t_R
  + PLACED ( 62100 3240 ) N ;
- eco_cell_116 INVx1_ASAP7_75t_R
  + PLACED ( 62640 3240 ) N ;
- eco_cell_117 INVx1_ASAP7_75t_R
  + PLACED ( 63180 3240 ) N ;
- eco_cell_118 INVx1_ASAP7_75t_R
  + PLACED ( 63720 3240 ) N ;
- eco_cell_119 INVx1_ASAP7_75t_R
  + PLACED ( 64260 3240 ) N ;
- eco_cell_120 INVx1_ASAP7_75t_R
  + PLACED ( 64800 3240 ) N ;
- eco_cell_121 INVx1_ASAP7_75t_R
  + PLACED ( 65340 3240 ) N ;
- eco_cell_122 INVx1_ASAP7_75t_R
  + PLACED ( 65880 3240 ) N ;
- eco_cell_123 INVx1_ASAP7_75t_R
  + PLACED ( 66420 3240 ) N ;
- eco_cell_124 INVx1_ASAP7_75t_R
  + PLACED ( 66960 3240 ) N ;
- eco_cell_125 INVx1_ASAP7_75t_R
  + PLACED ( 67500 3240 ) N ;
- eco_cell_126 INVx1_ASAP7_75t_R
  + PLACED ( 68040 3240 ) N ;
- eco_cell_127 INVx1_ASAP7_75t_R
  + PLACED ( 68580 3240 ) N ;
- eco_cell_128 INVx1_ASAP7_75t_R
  + PLACED ( 69120 3240 ) N ;
- eco_cell_129 INVx1_ASAP7_75t_R
  + PLACED ( 69660 3240 ) N ;
- eco_cell_130 INVx1_ASAP7_75t_R
  + PLACED ( 70200 3240 ) N ;
- eco_cell_131 INVx1_ASAP7_75t_R
  + PLACED ( 70740 3240 ) N ;
- eco_cell_132 INVx1_ASAP7_75t_R
  + PLACED ( 71280 3240 ) N ;
- eco_cell_133 INVx1_ASAP7_75t_R
  + PLACED ( 71820 3240 ) N ;
- eco_cell_134 INVx1_ASAP7_75t_R
  + PLACED ( 72360 3240 ) N ;
- eco_cell_135 INVx1_ASAP7_75t_R
  + PLACED ( 72900 3240 ) N ;
- eco_cell_136 INVx1_ASAP7_75t_R
  + PLACED ( 73440 3240 ) N ;
- eco_cell_137 INVx1_ASAP7_75t_R
  + PLACED ( 73980 3240 ) N ;
- eco_cell_138 INVx1_ASAP7_75t_R
  + PLACED ( 74520 3240 ) N ;
- eco_cell_139 INVx1_ASAP7_75t_R
  + PLACED ( 75060 3240 ) N ;
- eco_cell_140 INVx1_ASAP7_75t_R
  + PLACED ( 75600 3240 ) N ;
- eco_cell_141 INVx1_ASAP7_75t_R
  + PLACED ( 76140 3240 ) N ;
- eco_cell_142 INVx1_ASAP7_75t_R
  + PLACED ( 76680 3240 ) N ;
- eco_cell_143 INVx1_ASAP7_75t_R
  + PLACED ( 77220 3240 ) N ;
- eco_cell_144 INVx1_ASAP7_75t_R
  + PLACED ( 77760 3240 ) N ;
- eco_cell_145 INVx1_ASAP7_75t_R
  + PLACED ( 78300 3240 ) N ;
- eco_cell_146 INVx1_ASAP7_75t_R
  + PLACED ( 78840 3240 ) N ;
- eco_cell_147 INVx1_ASAP7_75t_R
  + PLACED ( 79380 3240 ) N ;
- eco_cell_148 INVx1_ASAP7_75t_R
  + PLACED ( 79920 3240 ) N ;
- eco_cell_149 INVx1_ASAP7_75t_R
  + PLACED ( 80460 3240 ) N ;
- eco_cell_150 INVx1_ASAP7_75t_R
  + PLACED ( 81000 3240 ) N ;
- eco_cell_151 INVx1_ASAP7_75t_R
  + PLACED ( 81540 3240 ) N ;
- eco_cell_152 INVx1_ASAP7_75t_R
  + PLACED ( 82080 3240 ) N ;
- eco_cell_153 INVx1_ASAP7_75t_R
  + PLACED ( 82620 3240 ) N ;
- eco_cell_154 INVx1_ASAP7_75t_R
  + PLACED ( 83160 3240 ) N ;
- eco_cell_155 INVx1_ASAP7_75t_R
  + PLACED ( 83700 3240 ) N ;
- eco_cell_156 INVx1_ASAP7_75t_R
  + PLACED ( 84240 3240 ) N ;
- eco_cell_157 INVx1_ASAP7_75t_R
  + PLACED ( 84780 3240 ) N ;
- eco_cell_158 INVx1_ASAP7_75t_R
  + PLACED ( 85320 3240 ) N ;
- eco_cell_159 INVx1_ASAP7_75t_R
  + PLACED ( 85860 3240 ) N ;
- eco_cell_160 INVx1_ASAP7_75t_R
  + PLACED ( 86400 3240 ) N ;
- eco_cell_161 INVx1_ASAP7_75t_R
  + PLACED ( 86940 3240 ) N ;
- eco_cell_162 INVx1_ASAP7_75t_R
  + PLACED ( 87480 3240 ) N ;
- eco_cell_163 INVx1_ASAP7_75t_R
  + PLACED ( 88020 3240 ) N ;
- eco_cell_164 INVx1_ASAP7_75t_R
  + PLACED ( 88560 3240 ) N ;
- eco_cell_165 INVx1_ASAP7_75t_R
  + PLACED ( 89100 3240 ) N ;
- eco_cell_166 INVx1_ASAP7_75t_R
  + PLACED ( 89640 3240 ) N ;
- eco_cell_167 INVx1_ASAP7_75t_R
  + PLACED ( 90180 3240 ) N ;
- eco_cell_168 INVx1_ASAP7_75t_R
  + PLACED ( 90720 3240 ) N ;
- eco_cell_169 INVx1_ASAP7_75t_R
  + PLACED ( 91260 3240 ) N ;
- eco_cell_170 INVx1_ASAP7_75t_R
  + PLACED ( 91800 3240 ) N ;
- eco_cell_171 INVx1_ASAP7_75t_R
  + PLACED ( 92340 3240 ) N ;
- eco_cell_172 INVx1_ASAP7_75t_R
  + PLACED ( 92880 3240 ) N ;
- eco_cell_173 INVx1_ASAP7_75t_R
  + PLACED ( 93420 3240 ) N ;
- eco_cell_174 INVx1_ASAP7_75t_R
  + PLACED ( 93960 3240 ) N ;
- eco_cell_175 INVx1_ASAP7_75t_R
  + PLACED ( 94500 3240 ) N ;
- eco_cell_176 INVx1_ASAP7_75t_R
  + PLACED ( 95040 3240 ) N ;
- eco_cell_177 INVx1_ASAP7_75t_R
  + PLACED ( 95580 3240 ) N ;
- eco_cell_178 INVx1_ASAP7_75t_R
  + PLACED ( 96120 3240 ) N ;
- eco_cell_179 INVx1_ASAP7_75t_R
  + PLACED ( 96660 3240 ) N ;
- eco_cell_180 INVx1_ASAP7_75t_R
  + PLACED ( 97200 3240 ) N ;
- eco_cell_181 INVx1_ASAP7_75t_R
  + PLACED ( 97740 3240 ) N ;
- eco_cell_182 INVx1_ASAP7_75t_R
  + PLACED ( 98280 3240 ) N ;
- eco_cell_183 INVx1_ASAP7_75t_R
  + PLACED ( 98820 3240 ) N ;
- eco_cell_184 INVx1_ASAP7_75t_R
  + PLACED ( 99360 3240 ) N ;
- eco_cell_185 INVx1_ASAP7_75t_R
  + PLACED ( 99900 3240 ) N ;
- eco_cell_186 INVx1_ASAP7_75t_R
  + PLACED ( 100440 3240 ) N ;
- eco_cell_187 INVx1_ASAP7_75t_R
  + PLACED ( 100980 3240 ) N ;
- eco_cell_188 INVx1_ASAP7_75t_R
  + PLACED ( 101520 3240 ) N ;
- eco_cell_189 INVx1_ASAP7_75t_R
  + PLACED ( 102060 3240 ) N ;
- eco_cell_190 INVx1_ASAP7_75t_R
  + PLACED ( 102600 3240 ) N ;
- eco_cell_191 INVx1_ASAP7_75t_R
  + PLACED ( 103140 3240 ) N ;
- eco_cell_192 INVx1_ASAP7_75t_R
  + PLACED ( 103680 3240 ) N ;
- eco_cell_193 INVx1_ASAP7_75t_R
  + PLACED ( 104220 3240 ) N ;
- eco_cell_194 INVx1_ASAP7_75t_R
  + PLACED ( 104760 3240 ) N ;
- eco_cell_195 INVx1_ASAP7_75t_R
  + PLACED ( 105300 3240 ) N ;
- eco_cell_196 INVx1_ASAP7_75t_R
  + PLACED ( 105840 3240 ) N ;
- eco_cell_197 INVx1_ASAP7_75t_R
  + PLACED ( 106380 3240 ) N ;
- eco_cell_198 INVx1_ASAP7_75t_R
  + PLACED ( 106920 3240 ) N ;
- eco_cell_199 INVx1_ASAP7_75t_R
  + PLACED ( 107460 3240 ) N ;
- eco_cell_200 INVx1_ASAP7_75t_R
  + PLACED ( 108000 3240 ) N ;
- eco_cell_201 INVx1_ASAP7_75t_R
  + PLACED ( 108540 3240 ) N ;
- eco_cell_202 INVx1_ASAP7_75t_R
  + PLACED ( 109080 3240 ) N ;
- eco_cell_203 INVx1_ASAP7_75t_R
  + PLACED ( 109620 3240 ) N ;
- eco_cell_204 INVx1_ASAP7_75t_R
  + PLACED ( 110160 3240 ) N ;
- eco_cell_205 INVx1_ASAP7_75t_R
  + PLACED ( 110700 3240 ) N ;
- eco_cell_206 INVx1_ASAP7_75t_R
  + PLACED ( 111240 3240 ) N ;
- eco_cell_207 INVx1_ASAP7_75t_R
  + PLACED ( 111780 3240 ) N ;
- eco_cell_208 INVx1_ASAP7_75t_R
  + PLACED ( 112320 3240 ) N ;
- eco_cell_209 INVx1_ASAP7_75t_R
  + PLACED ( 112860 3240 ) N ;
- eco_cell_210 INVx1_ASAP7_75t_R
  + PLACED ( 113400 3240 ) N ;
- eco_cell_211 INVx1_ASAP7_75t_R
  + PLACED ( 113940 3240 ) N ;
- eco_cell_212 INVx1_ASAP7_75t_R
  + PLACED ( 114480 3240 ) N ;
- eco_cell_213 INVx1_ASAP7_75t_R
  + PLACED ( 115020 3240 ) N ;
- eco_cell_214 INVx1_ASAP7_75t_R
  + PLACED ( 115560 3240 ) N ;
- eco_cell_215 INVx1_ASAP7_75t_R
  + PLACED ( 116100 3240 ) N ;
- eco_cell_216 INVx1_ASAP7_75t_R
  + PLACED ( 116640 3240 ) N ;
- eco_cell_217 INVx1_ASAP7_75t_R
  + PLACED ( 117180 3240 ) N ;
- eco_cell_218 INVx1_ASAP7_75t_R
  + PLACED ( 117720 3240 ) N ;
- eco_cell_219 INVx1_ASAP7_75t_R
  + PLACED ( 118260 3240 ) N ;
- eco_cell_220 INVx1_ASAP7_75t_R
  + PLACED ( 118800 3240 ) N ;
- eco_cell_221 INVx1_ASAP7_75t_R
  + PLACED ( 119340 3240 ) N ;
- eco_cell_222 INVx1_ASAP7_75t_R
  + PLACED ( 119880 3240 ) N ;
- eco_cell_223 INVx1_ASAP7_75t_R
  + PLACED ( 120420 3240 ) N ;
- eco_cell_224 INVx1_ASAP7_75t_R
  + PLACED ( 120960 3240 ) N ;
- eco_cell_225 INVx1_ASAP7_75t_R
  + PLACED ( 121500 3240 ) N ;
- eco_cell_226 INVx1_ASAP7_75t_R
  + PLACED ( 122040 3240 ) N ;
- eco_cell_227 INVx1_ASAP7_75t_R
  + PLACED ( 122580 3240 ) N ;
- eco_cell_228 INVx1_ASAP7_75t_R
  + PLACED ( 123120 3240 ) N ;
- eco_cell_229 INVx1_ASAP7_75t_R
  + PLACED ( 123660 3240 ) N ;
- eco_cell_230 INVx1_ASAP7_75t_R
  + PLACED ( 124200 3240 ) N ;
- eco_cell_231 INVx1_ASAP7_75t_R
  + PLACED ( 124740 3240 ) N ;
- eco_cell_232 INVx1_ASAP7_75t_R
  + PLACED ( 125280 3240 ) N ;
- eco_cell_233 INVx1_ASAP7_75t_R
  + PLACED ( 125820 3240 ) N ;
- eco_cell_234 INVx1_ASAP7_75t_R
  + PLACED ( 126360 3240 ) N ;
- eco_cell_235 INVx1_ASAP7_75t_R
  + PLACED ( 126900 3240 ) N ;
- eco_cell_236 INVx1_ASAP7_75t_R
  + PLACED ( 127440 3240 ) N ;
- eco_cell_237 INVx1_ASAP7_75t_R
  + PLACED ( 127980 3240 ) N ;
- eco_cell_238 INVx1_ASAP7_75t_R
  + PLACED ( 128520 3240 ) N ;
- eco_cell_239 INVx1_ASAP7_75t_R
  + PLACED ( 129060 3240 ) N ;
- eco_cell_240 INVx1_ASAP7_75t_R
  + PLACED ( 129600 3240 ) N ;
- eco_cell_241 INVx1_ASAP7_75t_R
  + PLACED ( 130140 3240 ) N ;
- eco_cell_242 INVx1_ASAP7_75t_R
  + PLACED ( 130680 3240 ) N ;
- eco_cell_243 INVx1_ASAP7_75t_R
  + PLACED ( 131220 3240 ) N ;
- eco_cell_244 INVx1_ASAP7_75t_R
  + PLACED ( 131760 3240 ) N ;
- eco_cell_245 INVx1_ASAP7_75t_R
  + PLACED ( 132300 3240 ) N ;
- eco_cell_246 INVx1_ASAP7_75t_R
  + PLACED ( 132840 3240 ) N ;
- eco_cell_247 INVx1_ASAP7_75t_R
  + PLACED ( 133380 3240 ) N ;
- eco_cell_248 INVx1_ASAP7_75t_R
  + PLACED ( 133920 3240 ) N ;
- eco_cell_249 INVx1_ASAP7_75t_R
  + PLACED ( 134460 3240 ) N ;
- eco_cell_250 INVx1_ASAP7_75t_R
  + PLACED ( 135000 3240 ) N ;
- eco_cell_251 INVx1_ASAP7_75t_R
  + PLACED ( 135540 3240 ) N ;
- eco_cell_252 INVx1_ASAP7_75t_R
  + PLACED ( 136080 3240 ) N ;
- eco_cell_253 INVx1_ASAP7_75t_R
  + PLACED ( 136620 3240 ) N ;
- eco_cell_254 INVx1_ASAP7_75t_R
  + PLACED ( 137160 3240 ) N ;
- eco_cell_255 INVx1_ASAP7_75t_R
  + PLACED ( 137700 3240 ) N ;
- eco_cell_256 INVx1_ASAP7_75t_R
  + PLACED ( 138240 3240 ) N ;
- eco_cell_257 INVx1_ASAP7_75t_R
  + PLACED ( 138780 3240 ) N ;
- eco_cell_258 INVx1_ASAP7_75t_R
  + PLACED ( 139320 3240 ) N ;
- eco_cell_259 INVx1_ASAP7_75t_R
  + PLACED ( 139860 3240 ) N ;
- FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
END COMPONENTS

END DESIGN
