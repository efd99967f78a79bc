# Floorplan whose core is far too large for its cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1808730 1205820 ) ;
ROW ROW_0 CoreSite 9600 11340 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 15120 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 18900 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 22680 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 9600 26460 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 9600 30240 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 9600 34020 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 9600 37800 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 9600 41580 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 9600 45360 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 9600 49140 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 9600 52920 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 9600 56700 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 9600 60480 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 9600 64260 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 9600 68040 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 9600 71820 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 9600 75600 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 9600 79380 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 9600 83160 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 9600 86940 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 9600 90720 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 9600 94500 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 9600 98280 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 9600 102060 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 9600 105840 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 9600 109620 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 9600 113400 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 9600 117180 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 9600 120960 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 9600 124740 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 9600 128520 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 9600 132300 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 9600 136080 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 9600 139860 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 9600 143640 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 9600 147420 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 9600 151200 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 9600 154980 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 9600 158760 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 9600 162540 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 9600 166320 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 9600 170100 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 9600 173880 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 9600 177660 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 9600 181440 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 9600 185220 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 9600 189000 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 9600 192780 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 9600 196560 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 9600 200340 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 9600 204120 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 9600 207900 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 9600 211680 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 9600 215460 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 9600 219240 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 9600 223020 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 9600 226800 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 9600 230580 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 9600 234360 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 9600 238140 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 9600 241920 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 9600 245700 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 9600 249480 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 9600 253260 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 9600 257040 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 9600 260820 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 9600 264600 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 9600 268380 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 9600 272160 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 9600 275940 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 9600 279720 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 9600 283500 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 9600 287280 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 9600 291060 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 9600 294840 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 9600 298620 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 9600 302400 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 9600 306180 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 9600 309960 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 9600 313740 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 9600 317520 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 9600 321300 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 9600 325080 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 9600 328860 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 9600 332640 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 9600 336420 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 9600 340200 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 9600 343980 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 9600 347760 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 9600 351540 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 9600 355320 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 9600 359100 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 9600 362880 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 9600 366660 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 9600 370440 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 9600 374220 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 9600 378000 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 9600 381780 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 9600 385560 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 9600 389340 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 9600 393120 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 9600 396900 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 9600 400680 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 9600 404460 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 9600 408240 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 9600 412020 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 9600 415800 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 9600 419580 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 9600 423360 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 9600 427140 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 9600 430920 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 9600 434700 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 9600 438480 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 9600 442260 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 9600 446040 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 9600 449820 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 9600 453600 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 9600 457380 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 9600 461160 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 9600 464940 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 9600 468720 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 9600 472500 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 9600 476280 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 9600 480060 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 9600 483840 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 9600 487620 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 9600 491400 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 9600 495180 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 9600 498960 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 9600 502740 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 9600 506520 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 9600 510300 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 9600 514080 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 9600 517860 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 9600 521640 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 9600 525420 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 9600 529200 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 9600 532980 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 9600 536760 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 9600 540540 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 9600 544320 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 9600 548100 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 9600 551880 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 9600 555660 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 9600 559440 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 9600 563220 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 9600 567000 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 9600 570780 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 9600 574560 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 9600 578340 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 9600 582120 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 9600 585900 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 9600 589680 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 9600 593460 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 9600 597240 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 9600 601020 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 9600 604800 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 9600 608580 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 9600 612360 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 9600 616140 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 9600 619920 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 9600 623700 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 9600 627480 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 9600 631260 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 9600 635040 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 9600 638820 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 9600 642600 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 9600 646380 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 9600 650160 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 9600 653940 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 9600 657720 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 9600 661500 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 9600 665280 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 9600 669060 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 9600 672840 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 9600 676620 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 9600 680400 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 9600 684180 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 9600 687960 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 9600 691740 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 9600 695520 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 9600 699300 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 9600 703080 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 9600 706860 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 9600 710640 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 9600 714420 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 9600 718200 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 9600 721980 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 9600 725760 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 9600 729540 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 9600 733320 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 9600 737100 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 9600 740880 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 9600 744660 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 9600 748440 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 9600 752220 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 9600 756000 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 9600 759780 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 9600 763560 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 9600 767340 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 9600 771120 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 9600 774900 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 9600 778680 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 9600 782460 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 9600 786240 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 9600 790020 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 9600 793800 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 9600 797580 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 9600 801360 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 9600 805140 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 9600 808920 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 9600 812700 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 9600 816480 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 9600 820260 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 9600 824040 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 9600 827820 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 9600 831600 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 9600 835380 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 9600 839160 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 9600 842940 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 9600 846720 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 9600 850500 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 9600 854280 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 9600 858060 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 9600 861840 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 9600 865620 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 9600 869400 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 9600 873180 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 9600 876960 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 9600 880740 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 9600 884520 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 9600 888300 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 9600 892080 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 9600 895860 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 9600 899640 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 9600 903420 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 9600 907200 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 9600 910980 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 9600 914760 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 9600 918540 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 9600 922320 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 9600 926100 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 9600 929880 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 9600 933660 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 9600 937440 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 9600 941220 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 9600 945000 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 9600 948780 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 9600 952560 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 9600 956340 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 9600 960120 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 9600 963900 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 9600 967680 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 9600 971460 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 9600 975240 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 9600 979020 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 9600 982800 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 9600 986580 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 9600 990360 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 9600 994140 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 9600 997920 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 9600 1001700 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 9600 1005480 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 9600 1009260 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 9600 1013040 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 9600 1016820 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 9600 1020600 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 9600 1024380 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 9600 1028160 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 9600 1031940 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 9600 1035720 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 9600 1039500 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 9600 1043280 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 9600 1047060 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_275 CoreSite 9600 1050840 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_276 CoreSite 9600 1054620 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_277 CoreSite 9600 1058400 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_278 CoreSite 9600 1062180 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_279 CoreSite 9600 1065960 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_280 CoreSite 9600 1069740 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_281 CoreSite 9600 1073520 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_282 CoreSite 9600 1077300 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_283 CoreSite 9600 1081080 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_284 CoreSite 9600 1084860 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_285 CoreSite 9600 1088640 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 9600 1092420 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_287 CoreSite 9600 1096200 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_288 CoreSite 9600 1099980 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_289 CoreSite 9600 1103760 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_290 CoreSite 9600 1107540 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_291 CoreSite 9600 1111320 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_292 CoreSite 9600 1115100 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_293 CoreSite 9600 1118880 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_294 CoreSite 9600 1122660 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_295 CoreSite 9600 1126440 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 9600 1130220 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_297 CoreSite 9600 1134000 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 9600 1137780 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_299 CoreSite 9600 1141560 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 9600 1145340 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_301 CoreSite 9600 1149120 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_302 CoreSite 9600 1152900 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 9600 1156680 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_304 CoreSite 9600 1160460 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_305 CoreSite 9600 1164240 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_306 CoreSite 9600 1168020 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_307 CoreSite 9600 1171800 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_308 CoreSite 9600 1175580 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_309 CoreSite 9600 1179360 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_310 CoreSite 9600 1183140 N DO 3728 BY 1 STEP 480 0 ;
ROW ROW_311 CoreSite 9600 1186920 FS DO 3728 BY 1 STEP 480 0 ;
ROW ROW_312 CoreSite 9600 1190700 N DO 3728 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_rec_ram0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist ;
    - u_rec_ram1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist ;
    - u_tab_ram_even.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist ;
    - u_rec_ram2.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist ;
    - u_rec_ram3.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist ;
    - u_tab_ram_odd.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist ;
    - u_loop.count_reg sg13g2_sdfrbpq_1 ;
    - u_loop._101_ sg13g2_nand2_1 ;
END COMPONENTS
END DESIGN
