VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1441 BY 69 STEP 54 270 ;
ROW ROW_1 asap7sc7p5t 1080 19980 N DO 720 BY 70 STEP 54 270 ;
COMPONENTS 357 ;
    - u_state_0 fakeregfile_128x64 + FIXED ( 4000 4000 ) N + HALO 2000 2000 2000 2000 ;
    - u_state_1 fakeregfile_128x64 + FIXED ( 16000 4000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_state_2 fakeregfile_128x64 + FIXED ( 28000 4000 ) N + HALO 2000 2000 2000 2000 ;
    - t_0 TAPCELL_ASAP7_75t_L + PLACED ( 2000 20000 ) N ;
    - t_1 TAPCELL_ASAP7_75t_L + PLACED ( 3000 20000 ) N ;
    - t_2 TAPCELL_ASAP7_75t_L + PLACED ( 4000 20000 ) N ;
    - t_3 TAPCELL_ASAP7_75t_L + PLACED ( 5000 20000 ) N ;
    - t_4 TAPCELL_ASAP7_75t_L + PLACED ( 6000 20000 ) N ;
    - t_5 TAPCELL_ASAP7_75t_L + PLACED ( 7000 20000 ) N ;
    - t_6 TAPCELL_ASAP7_75t_L + PLACED ( 8000 20000 ) N ;
    - t_7 TAPCELL_ASAP7_75t_L + PLACED ( 9000 20000 ) N ;
    - t_8 TAPCELL_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - t_9 TAPCELL_ASAP7_75t_L + PLACED ( 11000 20000 ) N ;
    - t_10 TAPCELL_ASAP7_75t_L + PLACED ( 12000 20000 ) N ;
    - t_11 TAPCELL_ASAP7_75t_L + PLACED ( 13000 20000 ) N ;
    - t_12 TAPCELL_ASAP7_75t_L + PLACED ( 14000 20000 ) N ;
    - t_13 TAPCELL_ASAP7_75t_L + PLACED ( 15000 20000 ) N ;
    - t_14 TAPCELL_ASAP7_75t_L + PLACED ( 16000 20000 ) N ;
    - t_15 TAPCELL_ASAP7_75t_L + PLACED ( 17000 20000 ) N ;
    - t_16 TAPCELL_ASAP7_75t_L + PLACED ( 18000 20000 ) N ;
    - t_17 TAPCELL_ASAP7_75t_L + PLACED ( 19000 20000 ) N ;
    - t_18 TAPCELL_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - t_19 TAPCELL_ASAP7_75t_L + PLACED ( 21000 20000 ) N ;
    - u_bank_0 fakeram_64x20 + FIXED ( 70000 4000 ) N + HALO 2000 2000 2000 2000 ;
    - g_0 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 1500 ) N ;
    - g_1 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 1500 ) N ;
    - g_2 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 1500 ) N ;
    - g_3 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 1500 ) N ;
    - g_4 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 1500 ) N ;
    - g_5 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 1500 ) N ;
    - g_6 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 1500 ) N ;
    - g_7 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 1500 ) N ;
    - g_8 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 1500 ) N ;
    - g_9 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 1500 ) N ;
    - g_10 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 2040 ) N ;
    - g_11 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 2040 ) N ;
    - g_12 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 2040 ) N ;
    - g_13 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 2040 ) N ;
    - g_14 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 2040 ) N ;
    - g_15 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 2040 ) N ;
    - g_16 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 2040 ) N ;
    - g_17 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 2040 ) N ;
    - g_18 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 2040 ) N ;
    - g_19 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 2040 ) N ;
    - g_20 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 2580 ) N ;
    - g_21 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 2580 ) N ;
    - g_22 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 2580 ) N ;
    - g_23 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 2580 ) N ;
    - g_24 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 2580 ) N ;
    - g_25 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 2580 ) N ;
    - g_26 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 2580 ) N ;
    - g_27 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 2580 ) N ;
    - g_28 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 2580 ) N ;
    - g_29 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 2580 ) N ;
    - g_30 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 3120 ) N ;
    - g_31 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 3120 ) N ;
    - g_32 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 3120 ) N ;
    - g_33 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 3120 ) N ;
    - g_34 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 3120 ) N ;
    - g_35 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 3120 ) N ;
    - g_36 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 3120 ) N ;
    - g_37 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 3120 ) N ;
    - g_38 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 3120 ) N ;
    - g_39 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 3120 ) N ;
    - g_40 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 3660 ) N ;
    - g_41 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 3660 ) N ;
    - g_42 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 3660 ) N ;
    - g_43 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 3660 ) N ;
    - g_44 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 3660 ) N ;
    - g_45 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 3660 ) N ;
    - g_46 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 3660 ) N ;
    - g_47 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 3660 ) N ;
    - g_48 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 3660 ) N ;
    - g_49 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 3660 ) N ;
    - g_50 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 4200 ) N ;
    - g_51 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 4200 ) N ;
    - g_52 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 4200 ) N ;
    - g_53 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 4200 ) N ;
    - g_54 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 4200 ) N ;
    - g_55 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 4200 ) N ;
    - g_56 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 4200 ) N ;
    - g_57 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 4200 ) N ;
    - g_58 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 4200 ) N ;
    - g_59 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 4200 ) N ;
    - g_60 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 4740 ) N ;
    - g_61 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 4740 ) N ;
    - g_62 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 4740 ) N ;
    - g_63 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 4740 ) N ;
    - g_64 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 4740 ) N ;
    - g_65 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 4740 ) N ;
    - g_66 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 4740 ) N ;
    - g_67 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 4740 ) N ;
    - g_68 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 4740 ) N ;
    - g_69 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 4740 ) N ;
    - g_70 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 5280 ) N ;
    - g_71 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 5280 ) N ;
    - g_72 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 5280 ) N ;
    - g_73 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 5280 ) N ;
    - g_74 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 5280 ) N ;
    - g_75 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 5280 ) N ;
    - g_76 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 5280 ) N ;
    - g_77 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 5280 ) N ;
    - g_78 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 5280 ) N ;
    - g_79 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 5280 ) N ;
    - g_80 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 5820 ) N ;
    - g_81 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 5820 ) N ;
    - g_82 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 5820 ) N ;
    - g_83 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 5820 ) N ;
    - g_84 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 5820 ) N ;
    - g_85 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 5820 ) N ;
    - g_86 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 5820 ) N ;
    - g_87 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 5820 ) N ;
    - g_88 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 5820 ) N ;
    - g_89 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 5820 ) N ;
    - g_90 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 6360 ) N ;
    - g_91 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 6360 ) N ;
    - g_92 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 6360 ) N ;
    - g_93 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 6360 ) N ;
    - g_94 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 6360 ) N ;
    - g_95 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 6360 ) N ;
    - g_96 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 6360 ) N ;
    - g_97 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 6360 ) N ;
    - g_98 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 6360 ) N ;
    - g_99 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 6360 ) N ;
    - g_100 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 6900 ) N ;
    - g_101 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 6900 ) N ;
    - g_102 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 6900 ) N ;
    - g_103 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 6900 ) N ;
    - g_104 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 6900 ) N ;
    - g_105 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 6900 ) N ;
    - g_106 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 6900 ) N ;
    - g_107 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 6900 ) N ;
    - g_108 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 6900 ) N ;
    - g_109 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 6900 ) N ;
    - g_110 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 7440 ) N ;
    - g_111 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 7440 ) N ;
    - g_112 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 7440 ) N ;
    - g_113 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 7440 ) N ;
    - g_114 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 7440 ) N ;
    - g_115 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 7440 ) N ;
    - g_116 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 7440 ) N ;
    - g_117 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 7440 ) N ;
    - g_118 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 7440 ) N ;
    - g_119 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 7440 ) N ;
    - g_120 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 7980 ) N ;
    - g_121 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 7980 ) N ;
    - g_122 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 7980 ) N ;
    - g_123 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 7980 ) N ;
    - g_124 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 7980 ) N ;
    - g_125 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 7980 ) N ;
    - g_126 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 7980 ) N ;
    - g_127 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 7980 ) N ;
    - g_128 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 7980 ) N ;
    - g_129 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 7980 ) N ;
    - g_130 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 8520 ) N ;
    - g_131 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 8520 ) N ;
    - g_132 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 8520 ) N ;
    - g_133 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 8520 ) N ;
    - g_134 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 8520 ) N ;
    - g_135 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 8520 ) N ;
    - g_136 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 8520 ) N ;
    - g_137 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 8520 ) N ;
    - g_138 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 8520 ) N ;
    - g_139 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 8520 ) N ;
    - g_140 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 9060 ) N ;
    - g_141 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 9060 ) N ;
    - g_142 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 9060 ) N ;
    - g_143 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 9060 ) N ;
    - g_144 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 9060 ) N ;
    - g_145 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 9060 ) N ;
    - g_146 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 9060 ) N ;
    - g_147 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 9060 ) N ;
    - g_148 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 9060 ) N ;
    - g_149 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 9060 ) N ;
    - g_150 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 9600 ) N ;
    - g_151 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 9600 ) N ;
    - g_152 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 9600 ) N ;
    - g_153 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 9600 ) N ;
    - g_154 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 9600 ) N ;
    - g_155 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 9600 ) N ;
    - g_156 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 9600 ) N ;
    - g_157 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 9600 ) N ;
    - g_158 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 9600 ) N ;
    - g_159 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 9600 ) N ;
    - g_160 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 10140 ) N ;
    - g_161 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 10140 ) N ;
    - g_162 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 10140 ) N ;
    - g_163 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 10140 ) N ;
    - g_164 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 10140 ) N ;
    - g_165 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 10140 ) N ;
    - g_166 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 10140 ) N ;
    - g_167 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 10140 ) N ;
    - g_168 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 10140 ) N ;
    - g_169 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 10140 ) N ;
    - g_170 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 10680 ) N ;
    - g_171 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 10680 ) N ;
    - g_172 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 10680 ) N ;
    - g_173 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 10680 ) N ;
    - g_174 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 10680 ) N ;
    - g_175 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 10680 ) N ;
    - g_176 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 10680 ) N ;
    - g_177 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 10680 ) N ;
    - g_178 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 10680 ) N ;
    - g_179 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 10680 ) N ;
    - g_180 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 11220 ) N ;
    - g_181 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 11220 ) N ;
    - g_182 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 11220 ) N ;
    - g_183 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 11220 ) N ;
    - g_184 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 11220 ) N ;
    - g_185 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 11220 ) N ;
    - g_186 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 11220 ) N ;
    - g_187 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 11220 ) N ;
    - g_188 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 11220 ) N ;
    - g_189 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 11220 ) N ;
    - g_190 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 11760 ) N ;
    - g_191 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 11760 ) N ;
    - g_192 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 11760 ) N ;
    - g_193 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 11760 ) N ;
    - g_194 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 11760 ) N ;
    - g_195 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 11760 ) N ;
    - g_196 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 11760 ) N ;
    - g_197 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 11760 ) N ;
    - g_198 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 11760 ) N ;
    - g_199 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 11760 ) N ;
    - g_200 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 12300 ) N ;
    - g_201 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 12300 ) N ;
    - g_202 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 12300 ) N ;
    - g_203 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 12300 ) N ;
    - g_204 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 12300 ) N ;
    - g_205 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 12300 ) N ;
    - g_206 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 12300 ) N ;
    - g_207 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 12300 ) N ;
    - g_208 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 12300 ) N ;
    - g_209 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 12300 ) N ;
    - g_210 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 12840 ) N ;
    - g_211 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 12840 ) N ;
    - g_212 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 12840 ) N ;
    - g_213 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 12840 ) N ;
    - g_214 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 12840 ) N ;
    - g_215 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 12840 ) N ;
    - g_216 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 12840 ) N ;
    - g_217 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 12840 ) N ;
    - g_218 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 12840 ) N ;
    - g_219 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 12840 ) N ;
    - g_220 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 13380 ) N ;
    - g_221 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 13380 ) N ;
    - g_222 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 13380 ) N ;
    - g_223 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 13380 ) N ;
    - g_224 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 13380 ) N ;
    - g_225 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 13380 ) N ;
    - g_226 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 13380 ) N ;
    - g_227 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 13380 ) N ;
    - g_228 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 13380 ) N ;
    - g_229 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 13380 ) N ;
    - g_230 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 13920 ) N ;
    - g_231 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 13920 ) N ;
    - g_232 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 13920 ) N ;
    - g_233 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 13920 ) N ;
    - g_234 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 13920 ) N ;
    - g_235 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 13920 ) N ;
    - g_236 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 13920 ) N ;
    - g_237 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 13920 ) N ;
    - g_238 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 13920 ) N ;
    - g_239 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 13920 ) N ;
    - g_240 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 14460 ) N ;
    - g_241 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 14460 ) N ;
    - g_242 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 14460 ) N ;
    - g_243 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 14460 ) N ;
    - g_244 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 14460 ) N ;
    - g_245 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 14460 ) N ;
    - g_246 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 14460 ) N ;
    - g_247 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 14460 ) N ;
    - g_248 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 14460 ) N ;
    - g_249 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 14460 ) N ;
    - g_250 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 15000 ) N ;
    - g_251 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 15000 ) N ;
    - g_252 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 15000 ) N ;
    - g_253 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 15000 ) N ;
    - g_254 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 15000 ) N ;
    - g_255 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 15000 ) N ;
    - g_256 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 15000 ) N ;
    - g_257 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 15000 ) N ;
    - g_258 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 15000 ) N ;
    - g_259 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 15000 ) N ;
    - g_260 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 15540 ) N ;
    - g_261 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 15540 ) N ;
    - g_262 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 15540 ) N ;
    - g_263 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 15540 ) N ;
    - g_264 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 15540 ) N ;
    - g_265 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 15540 ) N ;
    - g_266 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 15540 ) N ;
    - g_267 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 15540 ) N ;
    - g_268 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 15540 ) N ;
    - g_269 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 15540 ) N ;
    - g_270 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 16080 ) N ;
    - g_271 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 16080 ) N ;
    - g_272 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 16080 ) N ;
    - g_273 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 16080 ) N ;
    - g_274 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 16080 ) N ;
    - g_275 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 16080 ) N ;
    - g_276 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 16080 ) N ;
    - g_277 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 16080 ) N ;
    - g_278 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 16080 ) N ;
    - g_279 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 16080 ) N ;
    - g_280 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 16620 ) N ;
    - g_281 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 16620 ) N ;
    - g_282 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 16620 ) N ;
    - g_283 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 16620 ) N ;
    - g_284 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 16620 ) N ;
    - g_285 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 16620 ) N ;
    - g_286 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 16620 ) N ;
    - g_287 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 16620 ) N ;
    - g_288 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 16620 ) N ;
    - g_289 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 16620 ) N ;
    - g_290 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 17160 ) N ;
    - g_291 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 17160 ) N ;
    - g_292 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 17160 ) N ;
    - g_293 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 17160 ) N ;
    - g_294 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 17160 ) N ;
    - g_295 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 17160 ) N ;
    - g_296 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 17160 ) N ;
    - g_297 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 17160 ) N ;
    - g_298 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 17160 ) N ;
    - g_299 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 17160 ) N ;
    - g_300 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 17700 ) N ;
    - g_301 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 17700 ) N ;
    - g_302 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 17700 ) N ;
    - g_303 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 17700 ) N ;
    - g_304 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 17700 ) N ;
    - g_305 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 17700 ) N ;
    - g_306 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 17700 ) N ;
    - g_307 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 17700 ) N ;
    - g_308 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 17700 ) N ;
    - g_309 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 17700 ) N ;
    - g_310 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 18240 ) N ;
    - g_311 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 18240 ) N ;
    - g_312 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 18240 ) N ;
    - g_313 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 18240 ) N ;
    - g_314 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 18240 ) N ;
    - g_315 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 18240 ) N ;
    - g_316 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 18240 ) N ;
    - g_317 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 18240 ) N ;
    - g_318 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 18240 ) N ;
    - g_319 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 18240 ) N ;
    - g_320 ICGx8DC_ASAP7_75t_L + PLACED ( 40500 18780 ) N ;
    - g_321 ICGx8DC_ASAP7_75t_L + PLACED ( 43100 18780 ) N ;
    - g_322 ICGx8DC_ASAP7_75t_L + PLACED ( 45700 18780 ) N ;
    - g_323 ICGx8DC_ASAP7_75t_L + PLACED ( 48300 18780 ) N ;
    - g_324 ICGx8DC_ASAP7_75t_L + PLACED ( 50900 18780 ) N ;
    - g_325 ICGx8DC_ASAP7_75t_L + PLACED ( 53500 18780 ) N ;
    - g_326 ICGx8DC_ASAP7_75t_L + PLACED ( 56100 18780 ) N ;
    - g_327 ICGx8DC_ASAP7_75t_L + PLACED ( 58700 18780 ) N ;
    - g_328 ICGx8DC_ASAP7_75t_L + PLACED ( 61300 18780 ) N ;
    - g_329 ICGx8DC_ASAP7_75t_L + PLACED ( 63900 18780 ) N ;
    - spare_c00_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 40000 ) N ;
    - spare_c00_nand2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 42000 40000 ) N ;
    - spare_c00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 43000 40000 ) N ;
END COMPONENTS
PINS 6 ;
    - enq0_valid + NET enq0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10000 ) N ;
    - deq0_valid + NET deq0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 39800 22000 ) N ;
    - evt0_valid + NET evt0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42000 19800 ) N ;
    - rsp0_valid + NET rsp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 79958 10000 ) N ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 42 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 40000 20000 ) ( 80000 40000 ) ;
    - LAYER M1 RECT ( 40000 20000 ) ( 80000 40000 ) ;
    - LAYER M2 RECT ( 40000 20000 ) ( 80000 40000 ) ;
    - LAYER M3 RECT ( 40000 20000 ) ( 80000 40000 ) ;
    - LAYER M4 RECT ( 40000 20000 ) ( 80000 40000 ) ;
    - LAYER M5 RECT ( 40000 20000 ) ( 80000 40000 ) ;
    - LAYER M6 RECT ( 40000 20000 ) ( 80000 40000 ) ;
    - LAYER M7 RECT ( 40000 20000 ) ( 80000 40000 ) ;
    - LAYER M8 RECT ( 40000 20000 ) ( 80000 40000 ) ;
    - LAYER M9 RECT ( 40000 20000 ) ( 80000 40000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 1080 ) ( 5000 38920 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 10000 ) ( 78920 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 1080 ) ( 10000 38920 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 15000 ) ( 78920 15000 ) ;
END SPECIALNETS
END DESIGN
