# ============================================================================
# check_floorplan_bad.def
# Slice floorplan that breaks every placement rule
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107136 170100 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1944 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 10260 N DO 1944 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 168750 FS DO 1944 BY 1 STEP 54 0 ;
COMPONENTS 261 ;
    - u_tag_sram0.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) FS ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 18000 10260 ) N ;
    - chain_last SDFHx1_ASAP7_75t_R + PLACED ( 90000 10260 ) N ;
    - long_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 168750 ) N ;
    - long_1 SDFHx1_ASAP7_75t_R + PLACED ( 2400 168750 ) N ;
    - long_2 SDFHx1_ASAP7_75t_R + PLACED ( 2800 168750 ) N ;
    - long_3 SDFHx1_ASAP7_75t_R + PLACED ( 3200 168750 ) N ;
    - long_4 SDFHx1_ASAP7_75t_R + PLACED ( 3600 168750 ) N ;
    - long_5 SDFHx1_ASAP7_75t_R + PLACED ( 4000 168750 ) N ;
    - long_6 SDFHx1_ASAP7_75t_R + PLACED ( 4400 168750 ) N ;
    - long_7 SDFHx1_ASAP7_75t_R + PLACED ( 4800 168750 ) N ;
    - long_8 SDFHx1_ASAP7_75t_R + PLACED ( 5200 168750 ) N ;
    - long_9 SDFHx1_ASAP7_75t_R + PLACED ( 5600 168750 ) N ;
    - long_10 SDFHx1_ASAP7_75t_R + PLACED ( 6000 168750 ) N ;
    - long_11 SDFHx1_ASAP7_75t_R + PLACED ( 6400 168750 ) N ;
    - long_12 SDFHx1_ASAP7_75t_R + PLACED ( 6800 168750 ) N ;
    - long_13 SDFHx1_ASAP7_75t_R + PLACED ( 7200 168750 ) N ;
    - long_14 SDFHx1_ASAP7_75t_R + PLACED ( 7600 168750 ) N ;
    - long_15 SDFHx1_ASAP7_75t_R + PLACED ( 8000 168750 ) N ;
    - long_16 SDFHx1_ASAP7_75t_R + PLACED ( 8400 168750 ) N ;
    - long_17 SDFHx1_ASAP7_75t_R + PLACED ( 8800 168750 ) N ;
    - long_18 SDFHx1_ASAP7_75t_R + PLACED ( 9200 168750 ) N ;
    - long_19 SDFHx1_ASAP7_75t_R + PLACED ( 9600 168750 ) N ;
    - long_20 SDFHx1_ASAP7_75t_R + PLACED ( 10000 168750 ) N ;
    - long_21 SDFHx1_ASAP7_75t_R + PLACED ( 10400 168750 ) N ;
    - long_22 SDFHx1_ASAP7_75t_R + PLACED ( 10800 168750 ) N ;
    - long_23 SDFHx1_ASAP7_75t_R + PLACED ( 11200 168750 ) N ;
    - long_24 SDFHx1_ASAP7_75t_R + PLACED ( 11600 168750 ) N ;
    - long_25 SDFHx1_ASAP7_75t_R + PLACED ( 12000 168750 ) N ;
    - long_26 SDFHx1_ASAP7_75t_R + PLACED ( 12400 168750 ) N ;
    - long_27 SDFHx1_ASAP7_75t_R + PLACED ( 12800 168750 ) N ;
    - long_28 SDFHx1_ASAP7_75t_R + PLACED ( 13200 168750 ) N ;
    - long_29 SDFHx1_ASAP7_75t_R + PLACED ( 13600 168750 ) N ;
    - long_30 SDFHx1_ASAP7_75t_R + PLACED ( 14000 168750 ) N ;
    - long_31 SDFHx1_ASAP7_75t_R + PLACED ( 14400 168750 ) N ;
    - long_32 SDFHx1_ASAP7_75t_R + PLACED ( 14800 168750 ) N ;
    - long_33 SDFHx1_ASAP7_75t_R + PLACED ( 15200 168750 ) N ;
    - long_34 SDFHx1_ASAP7_75t_R + PLACED ( 15600 168750 ) N ;
    - long_35 SDFHx1_ASAP7_75t_R + PLACED ( 16000 168750 ) N ;
    - long_36 SDFHx1_ASAP7_75t_R + PLACED ( 16400 168750 ) N ;
    - long_37 SDFHx1_ASAP7_75t_R + PLACED ( 16800 168750 ) N ;
    - long_38 SDFHx1_ASAP7_75t_R + PLACED ( 17200 168750 ) N ;
    - long_39 SDFHx1_ASAP7_75t_R + PLACED ( 17600 168750 ) N ;
    - long_40 SDFHx1_ASAP7_75t_R + PLACED ( 18000 168750 ) N ;
    - long_41 SDFHx1_ASAP7_75t_R + PLACED ( 18400 168750 ) N ;
    - long_42 SDFHx1_ASAP7_75t_R + PLACED ( 18800 168750 ) N ;
    - long_43 SDFHx1_ASAP7_75t_R + PLACED ( 19200 168750 ) N ;
    - long_44 SDFHx1_ASAP7_75t_R + PLACED ( 19600 168750 ) N ;
    - long_45 SDFHx1_ASAP7_75t_R + PLACED ( 20000 168750 ) N ;
    - long_46 SDFHx1_ASAP7_75t_R + PLACED ( 20400 168750 ) N ;
    - long_47 SDFHx1_ASAP7_75t_R + PLACED ( 20800 168750 ) N ;
    - long_48 SDFHx1_ASAP7_75t_R + PLACED ( 21200 168750 ) N ;
    - long_49 SDFHx1_ASAP7_75t_R + PLACED ( 21600 168750 ) N ;
    - long_50 SDFHx1_ASAP7_75t_R + PLACED ( 22000 168750 ) N ;
    - long_51 SDFHx1_ASAP7_75t_R + PLACED ( 22400 168750 ) N ;
    - long_52 SDFHx1_ASAP7_75t_R + PLACED ( 22800 168750 ) N ;
    - long_53 SDFHx1_ASAP7_75t_R + PLACED ( 23200 168750 ) N ;
    - long_54 SDFHx1_ASAP7_75t_R + PLACED ( 23600 168750 ) N ;
    - long_55 SDFHx1_ASAP7_75t_R + PLACED ( 24000 168750 ) N ;
    - long_56 SDFHx1_ASAP7_75t_R + PLACED ( 24400 168750 ) N ;
    - long_57 SDFHx1_ASAP7_75t_R + PLACED ( 24800 168750 ) N ;
    - long_58 SDFHx1_ASAP7_75t_R + PLACED ( 25200 168750 ) N ;
    - long_59 SDFHx1_ASAP7_75t_R + PLACED ( 25600 168750 ) N ;
    - long_60 SDFHx1_ASAP7_75t_R + PLACED ( 26000 168750 ) N ;
    - long_61 SDFHx1_ASAP7_75t_R + PLACED ( 26400 168750 ) N ;
    - long_62 SDFHx1_ASAP7_75t_R + PLACED ( 26800 168750 ) N ;
    - long_63 SDFHx1_ASAP7_75t_R + PLACED ( 27200 168750 ) N ;
    - long_64 SDFHx1_ASAP7_75t_R + PLACED ( 27600 168750 ) N ;
    - long_65 SDFHx1_ASAP7_75t_R + PLACED ( 28000 168750 ) N ;
    - long_66 SDFHx1_ASAP7_75t_R + PLACED ( 28400 168750 ) N ;
    - long_67 SDFHx1_ASAP7_75t_R + PLACED ( 28800 168750 ) N ;
    - long_68 SDFHx1_ASAP7_75t_R + PLACED ( 29200 168750 ) N ;
    - long_69 SDFHx1_ASAP7_75t_R + PLACED ( 29600 168750 ) N ;
    - long_70 SDFHx1_ASAP7_75t_R + PLACED ( 30000 168750 ) N ;
    - long_71 SDFHx1_ASAP7_75t_R + PLACED ( 30400 168750 ) N ;
    - long_72 SDFHx1_ASAP7_75t_R + PLACED ( 30800 168750 ) N ;
    - long_73 SDFHx1_ASAP7_75t_R + PLACED ( 31200 168750 ) N ;
    - long_74 SDFHx1_ASAP7_75t_R + PLACED ( 31600 168750 ) N ;
    - long_75 SDFHx1_ASAP7_75t_R + PLACED ( 32000 168750 ) N ;
    - long_76 SDFHx1_ASAP7_75t_R + PLACED ( 32400 168750 ) N ;
    - long_77 SDFHx1_ASAP7_75t_R + PLACED ( 32800 168750 ) N ;
    - long_78 SDFHx1_ASAP7_75t_R + PLACED ( 33200 168750 ) N ;
    - long_79 SDFHx1_ASAP7_75t_R + PLACED ( 33600 168750 ) N ;
    - long_80 SDFHx1_ASAP7_75t_R + PLACED ( 34000 168750 ) N ;
    - long_81 SDFHx1_ASAP7_75t_R + PLACED ( 34400 168750 ) N ;
    - long_82 SDFHx1_ASAP7_75t_R + PLACED ( 34800 168750 ) N ;
    - long_83 SDFHx1_ASAP7_75t_R + PLACED ( 35200 168750 ) N ;
    - long_84 SDFHx1_ASAP7_75t_R + PLACED ( 35600 168750 ) N ;
    - long_85 SDFHx1_ASAP7_75t_R + PLACED ( 36000 168750 ) N ;
    - long_86 SDFHx1_ASAP7_75t_R + PLACED ( 36400 168750 ) N ;
    - long_87 SDFHx1_ASAP7_75t_R + PLACED ( 36800 168750 ) N ;
    - long_88 SDFHx1_ASAP7_75t_R + PLACED ( 37200 168750 ) N ;
    - long_89 SDFHx1_ASAP7_75t_R + PLACED ( 37600 168750 ) N ;
    - long_90 SDFHx1_ASAP7_75t_R + PLACED ( 38000 168750 ) N ;
    - long_91 SDFHx1_ASAP7_75t_R + PLACED ( 38400 168750 ) N ;
    - long_92 SDFHx1_ASAP7_75t_R + PLACED ( 38800 168750 ) N ;
    - long_93 SDFHx1_ASAP7_75t_R + PLACED ( 39200 168750 ) N ;
    - long_94 SDFHx1_ASAP7_75t_R + PLACED ( 39600 168750 ) N ;
    - long_95 SDFHx1_ASAP7_75t_R + PLACED ( 40000 168750 ) N ;
    - long_96 SDFHx1_ASAP7_75t_R + PLACED ( 40400 168750 ) N ;
    - long_97 SDFHx1_ASAP7_75t_R + PLACED ( 40800 168750 ) N ;
    - long_98 SDFHx1_ASAP7_75t_R + PLACED ( 41200 168750 ) N ;
    - long_99 SDFHx1_ASAP7_75t_R + PLACED ( 41600 168750 ) N ;
    - long_100 SDFHx1_ASAP7_75t_R + PLACED ( 42000 168750 ) N ;
    - long_101 SDFHx1_ASAP7_75t_R + PLACED ( 42400 168750 ) N ;
    - long_102 SDFHx1_ASAP7_75t_R + PLACED ( 42800 168750 ) N ;
    - long_103 SDFHx1_ASAP7_75t_R + PLACED ( 43200 168750 ) N ;
    - long_104 SDFHx1_ASAP7_75t_R + PLACED ( 43600 168750 ) N ;
    - long_105 SDFHx1_ASAP7_75t_R + PLACED ( 44000 168750 ) N ;
    - long_106 SDFHx1_ASAP7_75t_R + PLACED ( 44400 168750 ) N ;
    - long_107 SDFHx1_ASAP7_75t_R + PLACED ( 44800 168750 ) N ;
    - long_108 SDFHx1_ASAP7_75t_R + PLACED ( 45200 168750 ) N ;
    - long_109 SDFHx1_ASAP7_75t_R + PLACED ( 45600 168750 ) N ;
    - long_110 SDFHx1_ASAP7_75t_R + PLACED ( 46000 168750 ) N ;
    - long_111 SDFHx1_ASAP7_75t_R + PLACED ( 46400 168750 ) N ;
    - long_112 SDFHx1_ASAP7_75t_R + PLACED ( 46800 168750 ) N ;
    - long_113 SDFHx1_ASAP7_75t_R + PLACED ( 47200 168750 ) N ;
    - long_114 SDFHx1_ASAP7_75t_R + PLACED ( 47600 168750 ) N ;
    - long_115 SDFHx1_ASAP7_75t_R + PLACED ( 48000 168750 ) N ;
    - long_116 SDFHx1_ASAP7_75t_R + PLACED ( 48400 168750 ) N ;
    - long_117 SDFHx1_ASAP7_75t_R + PLACED ( 48800 168750 ) N ;
    - long_118 SDFHx1_ASAP7_75t_R + PLACED ( 49200 168750 ) N ;
    - long_119 SDFHx1_ASAP7_75t_R + PLACED ( 49600 168750 ) N ;
    - long_120 SDFHx1_ASAP7_75t_R + PLACED ( 50000 168750 ) N ;
    - long_121 SDFHx1_ASAP7_75t_R + PLACED ( 50400 168750 ) N ;
    - long_122 SDFHx1_ASAP7_75t_R + PLACED ( 50800 168750 ) N ;
    - long_123 SDFHx1_ASAP7_75t_R + PLACED ( 51200 168750 ) N ;
    - long_124 SDFHx1_ASAP7_75t_R + PLACED ( 51600 168750 ) N ;
    - long_125 SDFHx1_ASAP7_75t_R + PLACED ( 52000 168750 ) N ;
    - long_126 SDFHx1_ASAP7_75t_R + PLACED ( 52400 168750 ) N ;
    - long_127 SDFHx1_ASAP7_75t_R + PLACED ( 52800 168750 ) N ;
    - long_128 SDFHx1_ASAP7_75t_R + PLACED ( 53200 168750 ) N ;
    - long_129 SDFHx1_ASAP7_75t_R + PLACED ( 53600 168750 ) N ;
    - long_130 SDFHx1_ASAP7_75t_R + PLACED ( 54000 168750 ) N ;
    - long_131 SDFHx1_ASAP7_75t_R + PLACED ( 54400 168750 ) N ;
    - long_132 SDFHx1_ASAP7_75t_R + PLACED ( 54800 168750 ) N ;
    - long_133 SDFHx1_ASAP7_75t_R + PLACED ( 55200 168750 ) N ;
    - long_134 SDFHx1_ASAP7_75t_R + PLACED ( 55600 168750 ) N ;
    - long_135 SDFHx1_ASAP7_75t_R + PLACED ( 56000 168750 ) N ;
    - long_136 SDFHx1_ASAP7_75t_R + PLACED ( 56400 168750 ) N ;
    - long_137 SDFHx1_ASAP7_75t_R + PLACED ( 56800 168750 ) N ;
    - long_138 SDFHx1_ASAP7_75t_R + PLACED ( 57200 168750 ) N ;
    - long_139 SDFHx1_ASAP7_75t_R + PLACED ( 57600 168750 ) N ;
    - long_140 SDFHx1_ASAP7_75t_R + PLACED ( 58000 168750 ) N ;
    - long_141 SDFHx1_ASAP7_75t_R + PLACED ( 58400 168750 ) N ;
    - long_142 SDFHx1_ASAP7_75t_R + PLACED ( 58800 168750 ) N ;
    - long_143 SDFHx1_ASAP7_75t_R + PLACED ( 59200 168750 ) N ;
    - long_144 SDFHx1_ASAP7_75t_R + PLACED ( 59600 168750 ) N ;
    - long_145 SDFHx1_ASAP7_75t_R + PLACED ( 60000 168750 ) N ;
    - long_146 SDFHx1_ASAP7_75t_R + PLACED ( 60400 168750 ) N ;
    - long_147 SDFHx1_ASAP7_75t_R + PLACED ( 60800 168750 ) N ;
    - long_148 SDFHx1_ASAP7_75t_R + PLACED ( 61200 168750 ) N ;
    - long_149 SDFHx1_ASAP7_75t_R + PLACED ( 61600 168750 ) N ;
    - long_150 SDFHx1_ASAP7_75t_R + PLACED ( 62000 168750 ) N ;
    - long_151 SDFHx1_ASAP7_75t_R + PLACED ( 62400 168750 ) N ;
    - long_152 SDFHx1_ASAP7_75t_R + PLACED ( 62800 168750 ) N ;
    - long_153 SDFHx1_ASAP7_75t_R + PLACED ( 63200 168750 ) N ;
    - long_154 SDFHx1_ASAP7_75t_R + PLACED ( 63600 168750 ) N ;
    - long_155 SDFHx1_ASAP7_75t_R + PLACED ( 64000 168750 ) N ;
    - long_156 SDFHx1_ASAP7_75t_R + PLACED ( 64400 168750 ) N ;
    - long_157 SDFHx1_ASAP7_75t_R + PLACED ( 64800 168750 ) N ;
    - long_158 SDFHx1_ASAP7_75t_R + PLACED ( 65200 168750 ) N ;
    - long_159 SDFHx1_ASAP7_75t_R + PLACED ( 65600 168750 ) N ;
    - long_160 SDFHx1_ASAP7_75t_R + PLACED ( 66000 168750 ) N ;
    - long_161 SDFHx1_ASAP7_75t_R + PLACED ( 66400 168750 ) N ;
    - long_162 SDFHx1_ASAP7_75t_R + PLACED ( 66800 168750 ) N ;
    - long_163 SDFHx1_ASAP7_75t_R + PLACED ( 67200 168750 ) N ;
    - long_164 SDFHx1_ASAP7_75t_R + PLACED ( 67600 168750 ) N ;
    - long_165 SDFHx1_ASAP7_75t_R + PLACED ( 68000 168750 ) N ;
    - long_166 SDFHx1_ASAP7_75t_R + PLACED ( 68400 168750 ) N ;
    - long_167 SDFHx1_ASAP7_75t_R + PLACED ( 68800 168750 ) N ;
    - long_168 SDFHx1_ASAP7_75t_R + PLACED ( 69200 168750 ) N ;
    - long_169 SDFHx1_ASAP7_75t_R + PLACED ( 69600 168750 ) N ;
    - long_170 SDFHx1_ASAP7_75t_R + PLACED ( 70000 168750 ) N ;
    - long_171 SDFHx1_ASAP7_75t_R + PLACED ( 70400 168750 ) N ;
    - long_172 SDFHx1_ASAP7_75t_R + PLACED ( 70800 168750 ) N ;
    - long_173 SDFHx1_ASAP7_75t_R + PLACED ( 71200 168750 ) N ;
    - long_174 SDFHx1_ASAP7_75t_R + PLACED ( 71600 168750 ) N ;
    - long_175 SDFHx1_ASAP7_75t_R + PLACED ( 72000 168750 ) N ;
    - long_176 SDFHx1_ASAP7_75t_R + PLACED ( 72400 168750 ) N ;
    - long_177 SDFHx1_ASAP7_75t_R + PLACED ( 72800 168750 ) N ;
    - long_178 SDFHx1_ASAP7_75t_R + PLACED ( 73200 168750 ) N ;
    - long_179 SDFHx1_ASAP7_75t_R + PLACED ( 73600 168750 ) N ;
    - long_180 SDFHx1_ASAP7_75t_R + PLACED ( 74000 168750 ) N ;
    - long_181 SDFHx1_ASAP7_75t_R + PLACED ( 74400 168750 ) N ;
    - long_182 SDFHx1_ASAP7_75t_R + PLACED ( 74800 168750 ) N ;
    - long_183 SDFHx1_ASAP7_75t_R + PLACED ( 75200 168750 ) N ;
    - long_184 SDFHx1_ASAP7_75t_R + PLACED ( 75600 168750 ) N ;
    - long_185 SDFHx1_ASAP7_75t_R + PLACED ( 76000 168750 ) N ;
    - long_186 SDFHx1_ASAP7_75t_R + PLACED ( 76400 168750 ) N ;
    - long_187 SDFHx1_ASAP7_75t_R + PLACED ( 76800 168750 ) N ;
    - long_188 SDFHx1_ASAP7_75t_R + PLACED ( 77200 168750 ) N ;
    - long_189 SDFHx1_ASAP7_75t_R + PLACED ( 77600 168750 ) N ;
    - long_190 SDFHx1_ASAP7_75t_R + PLACED ( 78000 168750 ) N ;
    - long_191 SDFHx1_ASAP7_75t_R + PLACED ( 78400 168750 ) N ;
    - long_192 SDFHx1_ASAP7_75t_R + PLACED ( 78800 168750 ) N ;
    - long_193 SDFHx1_ASAP7_75t_R + PLACED ( 79200 168750 ) N ;
    - long_194 SDFHx1_ASAP7_75t_R + PLACED ( 79600 168750 ) N ;
    - long_195 SDFHx1_ASAP7_75t_R + PLACED ( 80000 168750 ) N ;
    - long_196 SDFHx1_ASAP7_75t_R + PLACED ( 80400 168750 ) N ;
    - long_197 SDFHx1_ASAP7_75t_R + PLACED ( 80800 168750 ) N ;
    - long_198 SDFHx1_ASAP7_75t_R + PLACED ( 81200 168750 ) N ;
    - long_199 SDFHx1_ASAP7_75t_R + PLACED ( 81600 168750 ) N ;
    - long_200 SDFHx1_ASAP7_75t_R + PLACED ( 82000 168750 ) N ;
    - long_201 SDFHx1_ASAP7_75t_R + PLACED ( 82400 168750 ) N ;
    - long_202 SDFHx1_ASAP7_75t_R + PLACED ( 82800 168750 ) N ;
    - long_203 SDFHx1_ASAP7_75t_R + PLACED ( 83200 168750 ) N ;
    - long_204 SDFHx1_ASAP7_75t_R + PLACED ( 83600 168750 ) N ;
    - long_205 SDFHx1_ASAP7_75t_R + PLACED ( 84000 168750 ) N ;
    - long_206 SDFHx1_ASAP7_75t_R + PLACED ( 84400 168750 ) N ;
    - long_207 SDFHx1_ASAP7_75t_R + PLACED ( 84800 168750 ) N ;
    - long_208 SDFHx1_ASAP7_75t_R + PLACED ( 85200 168750 ) N ;
    - long_209 SDFHx1_ASAP7_75t_R + PLACED ( 85600 168750 ) N ;
    - long_210 SDFHx1_ASAP7_75t_R + PLACED ( 86000 168750 ) N ;
    - long_211 SDFHx1_ASAP7_75t_R + PLACED ( 86400 168750 ) N ;
    - long_212 SDFHx1_ASAP7_75t_R + PLACED ( 86800 168750 ) N ;
    - long_213 SDFHx1_ASAP7_75t_R + PLACED ( 87200 168750 ) N ;
    - long_214 SDFHx1_ASAP7_75t_R + PLACED ( 87600 168750 ) N ;
    - long_215 SDFHx1_ASAP7_75t_R + PLACED ( 88000 168750 ) N ;
    - long_216 SDFHx1_ASAP7_75t_R + PLACED ( 88400 168750 ) N ;
    - long_217 SDFHx1_ASAP7_75t_R + PLACED ( 88800 168750 ) N ;
    - long_218 SDFHx1_ASAP7_75t_R + PLACED ( 89200 168750 ) N ;
    - long_219 SDFHx1_ASAP7_75t_R + PLACED ( 89600 168750 ) N ;
    - long_220 SDFHx1_ASAP7_75t_R + PLACED ( 90000 168750 ) N ;
    - long_221 SDFHx1_ASAP7_75t_R + PLACED ( 90400 168750 ) N ;
    - long_222 SDFHx1_ASAP7_75t_R + PLACED ( 90800 168750 ) N ;
    - long_223 SDFHx1_ASAP7_75t_R + PLACED ( 91200 168750 ) N ;
    - long_224 SDFHx1_ASAP7_75t_R + PLACED ( 91600 168750 ) N ;
    - long_225 SDFHx1_ASAP7_75t_R + PLACED ( 92000 168750 ) N ;
    - long_226 SDFHx1_ASAP7_75t_R + PLACED ( 92400 168750 ) N ;
    - long_227 SDFHx1_ASAP7_75t_R + PLACED ( 92800 168750 ) N ;
    - long_228 SDFHx1_ASAP7_75t_R + PLACED ( 93200 168750 ) N ;
    - long_229 SDFHx1_ASAP7_75t_R + PLACED ( 93600 168750 ) N ;
    - long_230 SDFHx1_ASAP7_75t_R + PLACED ( 94000 168750 ) N ;
    - long_231 SDFHx1_ASAP7_75t_R + PLACED ( 94400 168750 ) N ;
    - long_232 SDFHx1_ASAP7_75t_R + PLACED ( 94800 168750 ) N ;
    - long_233 SDFHx1_ASAP7_75t_R + PLACED ( 95200 168750 ) N ;
    - long_234 SDFHx1_ASAP7_75t_R + PLACED ( 95600 168750 ) N ;
    - long_235 SDFHx1_ASAP7_75t_R + PLACED ( 96000 168750 ) N ;
    - long_236 SDFHx1_ASAP7_75t_R + PLACED ( 96400 168750 ) N ;
    - long_237 SDFHx1_ASAP7_75t_R + PLACED ( 96800 168750 ) N ;
    - long_238 SDFHx1_ASAP7_75t_R + PLACED ( 97200 168750 ) N ;
    - long_239 SDFHx1_ASAP7_75t_R + PLACED ( 97600 168750 ) N ;
    - long_240 SDFHx1_ASAP7_75t_R + PLACED ( 98000 168750 ) N ;
    - long_241 SDFHx1_ASAP7_75t_R + PLACED ( 98400 168750 ) N ;
    - long_242 SDFHx1_ASAP7_75t_R + PLACED ( 98800 168750 ) N ;
    - long_243 SDFHx1_ASAP7_75t_R + PLACED ( 99200 168750 ) N ;
    - long_244 SDFHx1_ASAP7_75t_R + PLACED ( 99600 168750 ) N ;
    - long_245 SDFHx1_ASAP7_75t_R + PLACED ( 100000 168750 ) N ;
    - long_246 SDFHx1_ASAP7_75t_R + PLACED ( 100400 168750 ) N ;
    - long_247 SDFHx1_ASAP7_75t_R + PLACED ( 100800 168750 ) N ;
    - long_248 SDFHx1_ASAP7_75t_R + PLACED ( 101200 168750 ) N ;
    - long_249 SDFHx1_ASAP7_75t_R + PLACED ( 101600 168750 ) N ;
    - long_250 SDFHx1_ASAP7_75t_R + PLACED ( 102000 168750 ) N ;
    - long_251 SDFHx1_ASAP7_75t_R + PLACED ( 102400 168750 ) N ;
    - long_252 SDFHx1_ASAP7_75t_R + PLACED ( 102800 168750 ) N ;
    - long_253 SDFHx1_ASAP7_75t_R + PLACED ( 103200 168750 ) N ;
    - long_254 SDFHx1_ASAP7_75t_R + PLACED ( 103600 168750 ) N ;
    - spare_0_0 NAND2x1_ASAP7_75t_R + PLACED ( 50000 90000 ) N ;
    - spare_0_1 NOR2x1_ASAP7_75t_R + PLACED ( 50432 90000 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 90000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 53568 170058 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 53568 42 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 93420 170058 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 93516 170058 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 93636 170058 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 93732 170058 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -52488 -144 ) ( 52488 144 ) + FIXED ( 53568 84000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 84000 ) ( 106056 84000 ) ;
END SPECIALNETS
NETS 262 ;
    - clk ( PIN clk ) ( chain_first CLK )
      ( long_0 CLK ) ( long_1 CLK ) ( long_2 CLK ) ( long_3 CLK ) ( long_4 CLK ) ( long_5 CLK ) ( long_6 CLK ) ( long_7 CLK ) ( long_8 CLK ) ( long_9 CLK ) ( long_10 CLK ) ( long_11 CLK ) ( long_12 CLK ) ( long_13 CLK ) ( long_14 CLK ) ( long_15 CLK ) ( long_16 CLK ) ( long_17 CLK ) ( long_18 CLK ) ( long_19 CLK ) ( long_20 CLK ) ( long_21 CLK ) ( long_22 CLK ) ( long_23 CLK ) ( long_24 CLK ) ( long_25 CLK ) ( long_26 CLK ) ( long_27 CLK ) ( long_28 CLK ) ( long_29 CLK ) ( long_30 CLK ) ( long_31 CLK ) ( long_32 CLK ) ( long_33 CLK ) ( long_34 CLK ) ( long_35 CLK ) ( long_36 CLK ) ( long_37 CLK ) ( long_38 CLK ) ( long_39 CLK ) ( long_40 CLK ) ( long_41 CLK ) ( long_42 CLK ) ( long_43 CLK ) ( long_44 CLK ) ( long_45 CLK ) ( long_46 CLK ) ( long_47 CLK ) ( long_48 CLK ) ( long_49 CLK ) ( long_50 CLK ) ( long_51 CLK ) ( long_52 CLK ) ( long_53 CLK ) ( long_54 CLK ) ( long_55 CLK ) ( long_56 CLK ) ( long_57 CLK ) ( long_58 CLK ) ( long_59 CLK ) ( long_60 CLK ) ( long_61 CLK ) ( long_62 CLK ) ( long_63 CLK ) ( long_64 CLK ) ( long_65 CLK ) ( long_66 CLK ) ( long_67 CLK ) ( long_68 CLK ) ( long_69 CLK ) ( long_70 CLK ) ( long_71 CLK ) ( long_72 CLK ) ( long_73 CLK ) ( long_74 CLK ) ( long_75 CLK ) ( long_76 CLK ) ( long_77 CLK ) ( long_78 CLK ) ( long_79 CLK ) ( long_80 CLK ) ( long_81 CLK ) ( long_82 CLK ) ( long_83 CLK ) ( long_84 CLK ) ( long_85 CLK ) ( long_86 CLK ) ( long_87 CLK ) ( long_88 CLK ) ( long_89 CLK ) ( long_90 CLK ) ( long_91 CLK ) ( long_92 CLK ) ( long_93 CLK ) ( long_94 CLK ) ( long_95 CLK ) ( long_96 CLK ) ( long_97 CLK ) ( long_98 CLK ) ( long_99 CLK ) ( long_100 CLK ) ( long_101 CLK ) ( long_102 CLK ) ( long_103 CLK ) ( long_104 CLK ) ( long_105 CLK ) ( long_106 CLK ) ( long_107 CLK ) ( long_108 CLK ) ( long_109 CLK ) ( long_110 CLK ) ( long_111 CLK ) ( long_112 CLK ) ( long_113 CLK ) ( long_114 CLK ) ( long_115 CLK ) ( long_116 CLK ) ( long_117 CLK ) ( long_118 CLK ) ( long_119 CLK ) ( long_120 CLK ) ( long_121 CLK ) ( long_122 CLK ) ( long_123 CLK ) ( long_124 CLK ) ( long_125 CLK ) ( long_126 CLK ) ( long_127 CLK ) ( long_128 CLK ) ( long_129 CLK ) ( long_130 CLK ) ( long_131 CLK ) ( long_132 CLK ) ( long_133 CLK ) ( long_134 CLK ) ( long_135 CLK ) ( long_136 CLK ) ( long_137 CLK ) ( long_138 CLK ) ( long_139 CLK ) ( long_140 CLK ) ( long_141 CLK ) ( long_142 CLK ) ( long_143 CLK ) ( long_144 CLK ) ( long_145 CLK ) ( long_146 CLK ) ( long_147 CLK ) ( long_148 CLK ) ( long_149 CLK ) ( long_150 CLK ) ( long_151 CLK ) ( long_152 CLK ) ( long_153 CLK ) ( long_154 CLK ) ( long_155 CLK ) ( long_156 CLK ) ( long_157 CLK ) ( long_158 CLK ) ( long_159 CLK ) ( long_160 CLK ) ( long_161 CLK ) ( long_162 CLK ) ( long_163 CLK ) ( long_164 CLK ) ( long_165 CLK ) ( long_166 CLK ) ( long_167 CLK ) ( long_168 CLK ) ( long_169 CLK ) ( long_170 CLK ) ( long_171 CLK ) ( long_172 CLK ) ( long_173 CLK ) ( long_174 CLK ) ( long_175 CLK ) ( long_176 CLK ) ( long_177 CLK ) ( long_178 CLK ) ( long_179 CLK ) ( long_180 CLK ) ( long_181 CLK ) ( long_182 CLK ) ( long_183 CLK ) ( long_184 CLK ) ( long_185 CLK ) ( long_186 CLK ) ( long_187 CLK ) ( long_188 CLK ) ( long_189 CLK ) ( long_190 CLK ) ( long_191 CLK ) ( long_192 CLK ) ( long_193 CLK ) ( long_194 CLK ) ( long_195 CLK ) ( long_196 CLK ) ( long_197 CLK ) ( long_198 CLK ) ( long_199 CLK ) ( long_200 CLK ) ( long_201 CLK ) ( long_202 CLK ) ( long_203 CLK ) ( long_204 CLK ) ( long_205 CLK ) ( long_206 CLK ) ( long_207 CLK ) ( long_208 CLK ) ( long_209 CLK ) ( long_210 CLK ) ( long_211 CLK ) ( long_212 CLK ) ( long_213 CLK ) ( long_214 CLK ) ( long_215 CLK ) ( long_216 CLK ) ( long_217 CLK ) ( long_218 CLK ) ( long_219 CLK ) ( long_220 CLK ) ( long_221 CLK ) ( long_222 CLK ) ( long_223 CLK ) ( long_224 CLK ) ( long_225 CLK ) ( long_226 CLK ) ( long_227 CLK ) ( long_228 CLK ) ( long_229 CLK ) ( long_230 CLK ) ( long_231 CLK ) ( long_232 CLK ) ( long_233 CLK ) ( long_234 CLK ) ( long_235 CLK ) ( long_236 CLK ) ( long_237 CLK ) ( long_238 CLK ) ( long_239 CLK ) ( long_240 CLK ) ( long_241 CLK ) ( long_242 CLK ) ( long_243 CLK ) ( long_244 CLK ) ( long_245 CLK ) ( long_246 CLK ) ( long_247 CLK ) ( long_248 CLK ) ( long_249 CLK ) ( long_250 CLK ) ( long_251 CLK ) ( long_252 CLK ) ( long_253 CLK ) ( long_254 CLK ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( long_0 SI ) ;
    - long_link_0 ( long_0 QN ) ( long_1 SI ) ;
    - long_link_1 ( long_1 QN ) ( long_2 SI ) ;
    - long_link_2 ( long_2 QN ) ( long_3 SI ) ;
    - long_link_3 ( long_3 QN ) ( long_4 SI ) ;
    - long_link_4 ( long_4 QN ) ( long_5 SI ) ;
    - long_link_5 ( long_5 QN ) ( long_6 SI ) ;
    - long_link_6 ( long_6 QN ) ( long_7 SI ) ;
    - long_link_7 ( long_7 QN ) ( long_8 SI ) ;
    - long_link_8 ( long_8 QN ) ( long_9 SI ) ;
    - long_link_9 ( long_9 QN ) ( long_10 SI ) ;
    - long_link_10 ( long_10 QN ) ( long_11 SI ) ;
    - long_link_11 ( long_11 QN ) ( long_12 SI ) ;
    - long_link_12 ( long_12 QN ) ( long_13 SI ) ;
    - long_link_13 ( long_13 QN ) ( long_14 SI ) ;
    - long_link_14 ( long_14 QN ) ( long_15 SI ) ;
    - long_link_15 ( long_15 QN ) ( long_16 SI ) ;
    - long_link_16 ( long_16 QN ) ( long_17 SI ) ;
    - long_link_17 ( long_17 QN ) ( long_18 SI ) ;
    - long_link_18 ( long_18 QN ) ( long_19 SI ) ;
    - long_link_19 ( long_19 QN ) ( long_20 SI ) ;
    - long_link_20 ( long_20 QN ) ( long_21 SI ) ;
    - long_link_21 ( long_21 QN ) ( long_22 SI ) ;
    - long_link_22 ( long_22 QN ) ( long_23 SI ) ;
    - long_link_23 ( long_23 QN ) ( long_24 SI ) ;
    - long_link_24 ( long_24 QN ) ( long_25 SI ) ;
    - long_link_25 ( long_25 QN ) ( long_26 SI ) ;
    - long_link_26 ( long_26 QN ) ( long_27 SI ) ;
    - long_link_27 ( long_27 QN ) ( long_28 SI ) ;
    - long_link_28 ( long_28 QN ) ( long_29 SI ) ;
    - long_link_29 ( long_29 QN ) ( long_30 SI ) ;
    - long_link_30 ( long_30 QN ) ( long_31 SI ) ;
    - long_link_31 ( long_31 QN ) ( long_32 SI ) ;
    - long_link_32 ( long_32 QN ) ( long_33 SI ) ;
    - long_link_33 ( long_33 QN ) ( long_34 SI ) ;
    - long_link_34 ( long_34 QN ) ( long_35 SI ) ;
    - long_link_35 ( long_35 QN ) ( long_36 SI ) ;
    - long_link_36 ( long_36 QN ) ( long_37 SI ) ;
    - long_link_37 ( long_37 QN ) ( long_38 SI ) ;
    - long_link_38 ( long_38 QN ) ( long_39 SI ) ;
    - long_link_39 ( long_39 QN ) ( long_40 SI ) ;
    - long_link_40 ( long_40 QN ) ( long_41 SI ) ;
    - long_link_41 ( long_41 QN ) ( long_42 SI ) ;
    - long_link_42 ( long_42 QN ) ( long_43 SI ) ;
    - long_link_43 ( long_43 QN ) ( long_44 SI ) ;
    - long_link_44 ( long_44 QN ) ( long_45 SI ) ;
    - long_link_45 ( long_45 QN ) ( long_46 SI ) ;
    - long_link_46 ( long_46 QN ) ( long_47 SI ) ;
    - long_link_47 ( long_47 QN ) ( long_48 SI ) ;
    - long_link_48 ( long_48 QN ) ( long_49 SI ) ;
    - long_link_49 ( long_49 QN ) ( long_50 SI ) ;
    - long_link_50 ( long_50 QN ) ( long_51 SI ) ;
    - long_link_51 ( long_51 QN ) ( long_52 SI ) ;
    - long_link_52 ( long_52 QN ) ( long_53 SI ) ;
    - long_link_53 ( long_53 QN ) ( long_54 SI ) ;
    - long_link_54 ( long_54 QN ) ( long_55 SI ) ;
    - long_link_55 ( long_55 QN ) ( long_56 SI ) ;
    - long_link_56 ( long_56 QN ) ( long_57 SI ) ;
    - long_link_57 ( long_57 QN ) ( long_58 SI ) ;
    - long_link_58 ( long_58 QN ) ( long_59 SI ) ;
    - long_link_59 ( long_59 QN ) ( long_60 SI ) ;
    - long_link_60 ( long_60 QN ) ( long_61 SI ) ;
    - long_link_61 ( long_61 QN ) ( long_62 SI ) ;
    - long_link_62 ( long_62 QN ) ( long_63 SI ) ;
    - long_link_63 ( long_63 QN ) ( long_64 SI ) ;
    - long_link_64 ( long_64 QN ) ( long_65 SI ) ;
    - long_link_65 ( long_65 QN ) ( long_66 SI ) ;
    - long_link_66 ( long_66 QN ) ( long_67 SI ) ;
    - long_link_67 ( long_67 QN ) ( long_68 SI ) ;
    - long_link_68 ( long_68 QN ) ( long_69 SI ) ;
    - long_link_69 ( long_69 QN ) ( long_70 SI ) ;
    - long_link_70 ( long_70 QN ) ( long_71 SI ) ;
    - long_link_71 ( long_71 QN ) ( long_72 SI ) ;
    - long_link_72 ( long_72 QN ) ( long_73 SI ) ;
    - long_link_73 ( long_73 QN ) ( long_74 SI ) ;
    - long_link_74 ( long_74 QN ) ( long_75 SI ) ;
    - long_link_75 ( long_75 QN ) ( long_76 SI ) ;
    - long_link_76 ( long_76 QN ) ( long_77 SI ) ;
    - long_link_77 ( long_77 QN ) ( long_78 SI ) ;
    - long_link_78 ( long_78 QN ) ( long_79 SI ) ;
    - long_link_79 ( long_79 QN ) ( long_80 SI ) ;
    - long_link_80 ( long_80 QN ) ( long_81 SI ) ;
    - long_link_81 ( long_81 QN ) ( long_82 SI ) ;
    - long_link_82 ( long_82 QN ) ( long_83 SI ) ;
    - long_link_83 ( long_83 QN ) ( long_84 SI ) ;
    - long_link_84 ( long_84 QN ) ( long_85 SI ) ;
    - long_link_85 ( long_85 QN ) ( long_86 SI ) ;
    - long_link_86 ( long_86 QN ) ( long_87 SI ) ;
    - long_link_87 ( long_87 QN ) ( long_88 SI ) ;
    - long_link_88 ( long_88 QN ) ( long_89 SI ) ;
    - long_link_89 ( long_89 QN ) ( long_90 SI ) ;
    - long_link_90 ( long_90 QN ) ( long_91 SI ) ;
    - long_link_91 ( long_91 QN ) ( long_92 SI ) ;
    - long_link_92 ( long_92 QN ) ( long_93 SI ) ;
    - long_link_93 ( long_93 QN ) ( long_94 SI ) ;
    - long_link_94 ( long_94 QN ) ( long_95 SI ) ;
    - long_link_95 ( long_95 QN ) ( long_96 SI ) ;
    - long_link_96 ( long_96 QN ) ( long_97 SI ) ;
    - long_link_97 ( long_97 QN ) ( long_98 SI ) ;
    - long_link_98 ( long_98 QN ) ( long_99 SI ) ;
    - long_link_99 ( long_99 QN ) ( long_100 SI ) ;
    - long_link_100 ( long_100 QN ) ( long_101 SI ) ;
    - long_link_101 ( long_101 QN ) ( long_102 SI ) ;
    - long_link_102 ( long_102 QN ) ( long_103 SI ) ;
    - long_link_103 ( long_103 QN ) ( long_104 SI ) ;
    - long_link_104 ( long_104 QN ) ( long_105 SI ) ;
    - long_link_105 ( long_105 QN ) ( long_106 SI ) ;
    - long_link_106 ( long_106 QN ) ( long_107 SI ) ;
    - long_link_107 ( long_107 QN ) ( long_108 SI ) ;
    - long_link_108 ( long_108 QN ) ( long_109 SI ) ;
    - long_link_109 ( long_109 QN ) ( long_110 SI ) ;
    - long_link_110 ( long_110 QN ) ( long_111 SI ) ;
    - long_link_111 ( long_111 QN ) ( long_112 SI ) ;
    - long_link_112 ( long_112 QN ) ( long_113 SI ) ;
    - long_link_113 ( long_113 QN ) ( long_114 SI ) ;
    - long_link_114 ( long_114 QN ) ( long_115 SI ) ;
    - long_link_115 ( long_115 QN ) ( long_116 SI ) ;
    - long_link_116 ( long_116 QN ) ( long_117 SI ) ;
    - long_link_117 ( long_117 QN ) ( long_118 SI ) ;
    - long_link_118 ( long_118 QN ) ( long_119 SI ) ;
    - long_link_119 ( long_119 QN ) ( long_120 SI ) ;
    - long_link_120 ( long_120 QN ) ( long_121 SI ) ;
    - long_link_121 ( long_121 QN ) ( long_122 SI ) ;
    - long_link_122 ( long_122 QN ) ( long_123 SI ) ;
    - long_link_123 ( long_123 QN ) ( long_124 SI ) ;
    - long_link_124 ( long_124 QN ) ( long_125 SI ) ;
    - long_link_125 ( long_125 QN ) ( long_126 SI ) ;
    - long_link_126 ( long_126 QN ) ( long_127 SI ) ;
    - long_link_127 ( long_127 QN ) ( long_128 SI ) ;
    - long_link_128 ( long_128 QN ) ( long_129 SI ) ;
    - long_link_129 ( long_129 QN ) ( long_130 SI ) ;
    - long_link_130 ( long_130 QN ) ( long_131 SI ) ;
    - long_link_131 ( long_131 QN ) ( long_132 SI ) ;
    - long_link_132 ( long_132 QN ) ( long_133 SI ) ;
    - long_link_133 ( long_133 QN ) ( long_134 SI ) ;
    - long_link_134 ( long_134 QN ) ( long_135 SI ) ;
    - long_link_135 ( long_135 QN ) ( long_136 SI ) ;
    - long_link_136 ( long_136 QN ) ( long_137 SI ) ;
    - long_link_137 ( long_137 QN ) ( long_138 SI ) ;
    - long_link_138 ( long_138 QN ) ( long_139 SI ) ;
    - long_link_139 ( long_139 QN ) ( long_140 SI ) ;
    - long_link_140 ( long_140 QN ) ( long_141 SI ) ;
    - long_link_141 ( long_141 QN ) ( long_142 SI ) ;
    - long_link_142 ( long_142 QN ) ( long_143 SI ) ;
    - long_link_143 ( long_143 QN ) ( long_144 SI ) ;
    - long_link_144 ( long_144 QN ) ( long_145 SI ) ;
    - long_link_145 ( long_145 QN ) ( long_146 SI ) ;
    - long_link_146 ( long_146 QN ) ( long_147 SI ) ;
    - long_link_147 ( long_147 QN ) ( long_148 SI ) ;
    - long_link_148 ( long_148 QN ) ( long_149 SI ) ;
    - long_link_149 ( long_149 QN ) ( long_150 SI ) ;
    - long_link_150 ( long_150 QN ) ( long_151 SI ) ;
    - long_link_151 ( long_151 QN ) ( long_152 SI ) ;
    - long_link_152 ( long_152 QN ) ( long_153 SI ) ;
    - long_link_153 ( long_153 QN ) ( long_154 SI ) ;
    - long_link_154 ( long_154 QN ) ( long_155 SI ) ;
    - long_link_155 ( long_155 QN ) ( long_156 SI ) ;
    - long_link_156 ( long_156 QN ) ( long_157 SI ) ;
    - long_link_157 ( long_157 QN ) ( long_158 SI ) ;
    - long_link_158 ( long_158 QN ) ( long_159 SI ) ;
    - long_link_159 ( long_159 QN ) ( long_160 SI ) ;
    - long_link_160 ( long_160 QN ) ( long_161 SI ) ;
    - long_link_161 ( long_161 QN ) ( long_162 SI ) ;
    - long_link_162 ( long_162 QN ) ( long_163 SI ) ;
    - long_link_163 ( long_163 QN ) ( long_164 SI ) ;
    - long_link_164 ( long_164 QN ) ( long_165 SI ) ;
    - long_link_165 ( long_165 QN ) ( long_166 SI ) ;
    - long_link_166 ( long_166 QN ) ( long_167 SI ) ;
    - long_link_167 ( long_167 QN ) ( long_168 SI ) ;
    - long_link_168 ( long_168 QN ) ( long_169 SI ) ;
    - long_link_169 ( long_169 QN ) ( long_170 SI ) ;
    - long_link_170 ( long_170 QN ) ( long_171 SI ) ;
    - long_link_171 ( long_171 QN ) ( long_172 SI ) ;
    - long_link_172 ( long_172 QN ) ( long_173 SI ) ;
    - long_link_173 ( long_173 QN ) ( long_174 SI ) ;
    - long_link_174 ( long_174 QN ) ( long_175 SI ) ;
    - long_link_175 ( long_175 QN ) ( long_176 SI ) ;
    - long_link_176 ( long_176 QN ) ( long_177 SI ) ;
    - long_link_177 ( long_177 QN ) ( long_178 SI ) ;
    - long_link_178 ( long_178 QN ) ( long_179 SI ) ;
    - long_link_179 ( long_179 QN ) ( long_180 SI ) ;
    - long_link_180 ( long_180 QN ) ( long_181 SI ) ;
    - long_link_181 ( long_181 QN ) ( long_182 SI ) ;
    - long_link_182 ( long_182 QN ) ( long_183 SI ) ;
    - long_link_183 ( long_183 QN ) ( long_184 SI ) ;
    - long_link_184 ( long_184 QN ) ( long_185 SI ) ;
    - long_link_185 ( long_185 QN ) ( long_186 SI ) ;
    - long_link_186 ( long_186 QN ) ( long_187 SI ) ;
    - long_link_187 ( long_187 QN ) ( long_188 SI ) ;
    - long_link_188 ( long_188 QN ) ( long_189 SI ) ;
    - long_link_189 ( long_189 QN ) ( long_190 SI ) ;
    - long_link_190 ( long_190 QN ) ( long_191 SI ) ;
    - long_link_191 ( long_191 QN ) ( long_192 SI ) ;
    - long_link_192 ( long_192 QN ) ( long_193 SI ) ;
    - long_link_193 ( long_193 QN ) ( long_194 SI ) ;
    - long_link_194 ( long_194 QN ) ( long_195 SI ) ;
    - long_link_195 ( long_195 QN ) ( long_196 SI ) ;
    - long_link_196 ( long_196 QN ) ( long_197 SI ) ;
    - long_link_197 ( long_197 QN ) ( long_198 SI ) ;
    - long_link_198 ( long_198 QN ) ( long_199 SI ) ;
    - long_link_199 ( long_199 QN ) ( long_200 SI ) ;
    - long_link_200 ( long_200 QN ) ( long_201 SI ) ;
    - long_link_201 ( long_201 QN ) ( long_202 SI ) ;
    - long_link_202 ( long_202 QN ) ( long_203 SI ) ;
    - long_link_203 ( long_203 QN ) ( long_204 SI ) ;
    - long_link_204 ( long_204 QN ) ( long_205 SI ) ;
    - long_link_205 ( long_205 QN ) ( long_206 SI ) ;
    - long_link_206 ( long_206 QN ) ( long_207 SI ) ;
    - long_link_207 ( long_207 QN ) ( long_208 SI ) ;
    - long_link_208 ( long_208 QN ) ( long_209 SI ) ;
    - long_link_209 ( long_209 QN ) ( long_210 SI ) ;
    - long_link_210 ( long_210 QN ) ( long_211 SI ) ;
    - long_link_211 ( long_211 QN ) ( long_212 SI ) ;
    - long_link_212 ( long_212 QN ) ( long_213 SI ) ;
    - long_link_213 ( long_213 QN ) ( long_214 SI ) ;
    - long_link_214 ( long_214 QN ) ( long_215 SI ) ;
    - long_link_215 ( long_215 QN ) ( long_216 SI ) ;
    - long_link_216 ( long_216 QN ) ( long_217 SI ) ;
    - long_link_217 ( long_217 QN ) ( long_218 SI ) ;
    - long_link_218 ( long_218 QN ) ( long_219 SI ) ;
    - long_link_219 ( long_219 QN ) ( long_220 SI ) ;
    - long_link_220 ( long_220 QN ) ( long_221 SI ) ;
    - long_link_221 ( long_221 QN ) ( long_222 SI ) ;
    - long_link_222 ( long_222 QN ) ( long_223 SI ) ;
    - long_link_223 ( long_223 QN ) ( long_224 SI ) ;
    - long_link_224 ( long_224 QN ) ( long_225 SI ) ;
    - long_link_225 ( long_225 QN ) ( long_226 SI ) ;
    - long_link_226 ( long_226 QN ) ( long_227 SI ) ;
    - long_link_227 ( long_227 QN ) ( long_228 SI ) ;
    - long_link_228 ( long_228 QN ) ( long_229 SI ) ;
    - long_link_229 ( long_229 QN ) ( long_230 SI ) ;
    - long_link_230 ( long_230 QN ) ( long_231 SI ) ;
    - long_link_231 ( long_231 QN ) ( long_232 SI ) ;
    - long_link_232 ( long_232 QN ) ( long_233 SI ) ;
    - long_link_233 ( long_233 QN ) ( long_234 SI ) ;
    - long_link_234 ( long_234 QN ) ( long_235 SI ) ;
    - long_link_235 ( long_235 QN ) ( long_236 SI ) ;
    - long_link_236 ( long_236 QN ) ( long_237 SI ) ;
    - long_link_237 ( long_237 QN ) ( long_238 SI ) ;
    - long_link_238 ( long_238 QN ) ( long_239 SI ) ;
    - long_link_239 ( long_239 QN ) ( long_240 SI ) ;
    - long_link_240 ( long_240 QN ) ( long_241 SI ) ;
    - long_link_241 ( long_241 QN ) ( long_242 SI ) ;
    - long_link_242 ( long_242 QN ) ( long_243 SI ) ;
    - long_link_243 ( long_243 QN ) ( long_244 SI ) ;
    - long_link_244 ( long_244 QN ) ( long_245 SI ) ;
    - long_link_245 ( long_245 QN ) ( long_246 SI ) ;
    - long_link_246 ( long_246 QN ) ( long_247 SI ) ;
    - long_link_247 ( long_247 QN ) ( long_248 SI ) ;
    - long_link_248 ( long_248 QN ) ( long_249 SI ) ;
    - long_link_249 ( long_249 QN ) ( long_250 SI ) ;
    - long_link_250 ( long_250 QN ) ( long_251 SI ) ;
    - long_link_251 ( long_251 QN ) ( long_252 SI ) ;
    - long_link_252 ( long_252 QN ) ( long_253 SI ) ;
    - long_link_253 ( long_253 QN ) ( long_254 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( long_254 QN ) ;
    - ring_clk ( PIN ring_clk ) ( chain_last CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
    - link ( chain_first QN ) ( chain_last SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_last QN ) ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_0 A ) ( spare_0_0 B ) ;
END NETS
END DESIGN
