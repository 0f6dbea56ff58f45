# written by tests/cases/gen_hold_spares_bad.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_spares_used ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 30240 ) ;
ROW ROW_0 CoreSite 0 0 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 164 ;
- logic0 sg13g2_nand2_1 + PLACED ( 0 0 ) FS ;
- logic1 sg13g2_nand2_1 + PLACED ( 2400 0 ) FS ;
- logic2 sg13g2_nand2_1 + PLACED ( 4800 0 ) FS ;
- logic3 sg13g2_nand2_1 + PLACED ( 7200 0 ) FS ;
- logic4 sg13g2_nand2_1 + PLACED ( 9600 0 ) FS ;
- logic5 sg13g2_nand2_1 + PLACED ( 12000 0 ) FS ;
- logic6 sg13g2_nand2_1 + PLACED ( 14400 0 ) FS ;
- logic7 sg13g2_nand2_1 + PLACED ( 16800 0 ) FS ;
- logic8 sg13g2_nand2_1 + PLACED ( 19200 0 ) FS ;
- logic9 sg13g2_nand2_1 + PLACED ( 21600 0 ) FS ;
- logic10 sg13g2_nand2_1 + PLACED ( 24000 0 ) FS ;
- logic11 sg13g2_nand2_1 + PLACED ( 26400 0 ) FS ;
- logic12 sg13g2_nand2_1 + PLACED ( 28800 0 ) FS ;
- logic13 sg13g2_nand2_1 + PLACED ( 31200 0 ) FS ;
- logic14 sg13g2_nand2_1 + PLACED ( 33600 0 ) FS ;
- logic15 sg13g2_nand2_1 + PLACED ( 36000 0 ) FS ;
- logic16 sg13g2_nand2_1 + PLACED ( 38400 0 ) FS ;
- logic17 sg13g2_nand2_1 + PLACED ( 40800 0 ) FS ;
- logic18 sg13g2_nand2_1 + PLACED ( 43200 0 ) FS ;
- logic19 sg13g2_nand2_1 + PLACED ( 45600 0 ) FS ;
- logic20 sg13g2_nand2_1 + PLACED ( 48000 0 ) FS ;
- logic21 sg13g2_nand2_1 + PLACED ( 50400 0 ) FS ;
- logic22 sg13g2_nand2_1 + PLACED ( 52800 0 ) FS ;
- logic23 sg13g2_nand2_1 + PLACED ( 55200 0 ) FS ;
- logic24 sg13g2_nand2_1 + PLACED ( 57600 0 ) FS ;
- logic25 sg13g2_nand2_1 + PLACED ( 60000 0 ) FS ;
- logic26 sg13g2_nand2_1 + PLACED ( 62400 0 ) FS ;
- logic27 sg13g2_nand2_1 + PLACED ( 64800 0 ) FS ;
- logic28 sg13g2_nand2_1 + PLACED ( 67200 0 ) FS ;
- logic29 sg13g2_nand2_1 + PLACED ( 69600 0 ) FS ;
- logic30 sg13g2_nand2_1 + PLACED ( 72000 0 ) FS ;
- logic31 sg13g2_nand2_1 + PLACED ( 74400 0 ) FS ;
- logic32 sg13g2_nand2_1 + PLACED ( 76800 0 ) FS ;
- logic33 sg13g2_nand2_1 + PLACED ( 79200 0 ) FS ;
- logic34 sg13g2_nand2_1 + PLACED ( 81600 0 ) FS ;
- logic35 sg13g2_nand2_1 + PLACED ( 84000 0 ) FS ;
- logic36 sg13g2_nand2_1 + PLACED ( 86400 0 ) FS ;
- logic37 sg13g2_nand2_1 + PLACED ( 88800 0 ) FS ;
- logic38 sg13g2_nand2_1 + PLACED ( 91200 0 ) FS ;
- logic39 sg13g2_nand2_1 + PLACED ( 93600 0 ) FS ;
- logic40 sg13g2_nand2_1 + PLACED ( 0 3780 ) N ;
- logic41 sg13g2_nand2_1 + PLACED ( 2400 3780 ) N ;
- logic42 sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
- logic43 sg13g2_nand2_1 + PLACED ( 7200 3780 ) N ;
- logic44 sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
- logic45 sg13g2_nand2_1 + PLACED ( 12000 3780 ) N ;
- logic46 sg13g2_nand2_1 + PLACED ( 14400 3780 ) N ;
- logic47 sg13g2_nand2_1 + PLACED ( 16800 3780 ) N ;
- logic48 sg13g2_nand2_1 + PLACED ( 19200 3780 ) N ;
- logic49 sg13g2_nand2_1 + PLACED ( 21600 3780 ) N ;
- logic50 sg13g2_nand2_1 + PLACED ( 24000 3780 ) N ;
- logic51 sg13g2_nand2_1 + PLACED ( 26400 3780 ) N ;
- logic52 sg13g2_nand2_1 + PLACED ( 28800 3780 ) N ;
- logic53 sg13g2_nand2_1 + PLACED ( 31200 3780 ) N ;
- logic54 sg13g2_nand2_1 + PLACED ( 33600 3780 ) N ;
- logic55 sg13g2_nand2_1 + PLACED ( 36000 3780 ) N ;
- logic56 sg13g2_nand2_1 + PLACED ( 38400 3780 ) N ;
- logic57 sg13g2_nand2_1 + PLACED ( 40800 3780 ) N ;
- logic58 sg13g2_nand2_1 + PLACED ( 43200 3780 ) N ;
- logic59 sg13g2_nand2_1 + PLACED ( 45600 3780 ) N ;
- logic60 sg13g2_nand2_1 + PLACED ( 48000 3780 ) N ;
- logic61 sg13g2_nand2_1 + PLACED ( 50400 3780 ) N ;
- logic62 sg13g2_nand2_1 + PLACED ( 52800 3780 ) N ;
- logic63 sg13g2_nand2_1 + PLACED ( 55200 3780 ) N ;
- logic64 sg13g2_nand2_1 + PLACED ( 57600 3780 ) N ;
- logic65 sg13g2_nand2_1 + PLACED ( 60000 3780 ) N ;
- logic66 sg13g2_nand2_1 + PLACED ( 62400 3780 ) N ;
- logic67 sg13g2_nand2_1 + PLACED ( 64800 3780 ) N ;
- logic68 sg13g2_nand2_1 + PLACED ( 67200 3780 ) N ;
- logic69 sg13g2_nand2_1 + PLACED ( 69600 3780 ) N ;
- logic70 sg13g2_nand2_1 + PLACED ( 72000 3780 ) N ;
- logic71 sg13g2_nand2_1 + PLACED ( 74400 3780 ) N ;
- logic72 sg13g2_nand2_1 + PLACED ( 76800 3780 ) N ;
- logic73 sg13g2_nand2_1 + PLACED ( 79200 3780 ) N ;
- logic74 sg13g2_nand2_1 + PLACED ( 81600 3780 ) N ;
- logic75 sg13g2_nand2_1 + PLACED ( 84000 3780 ) N ;
- logic76 sg13g2_nand2_1 + PLACED ( 86400 3780 ) N ;
- logic77 sg13g2_nand2_1 + PLACED ( 88800 3780 ) N ;
- logic78 sg13g2_nand2_1 + PLACED ( 91200 3780 ) N ;
- logic79 sg13g2_nand2_1 + PLACED ( 93600 3780 ) N ;
- logic80 sg13g2_nand2_1 + PLACED ( 0 7560 ) FS ;
- logic81 sg13g2_nand2_1 + PLACED ( 2400 7560 ) FS ;
- logic82 sg13g2_nand2_1 + PLACED ( 4800 7560 ) FS ;
- logic83 sg13g2_nand2_1 + PLACED ( 7200 7560 ) FS ;
- logic84 sg13g2_nand2_1 + PLACED ( 9600 7560 ) FS ;
- logic85 sg13g2_nand2_1 + PLACED ( 12000 7560 ) FS ;
- logic86 sg13g2_nand2_1 + PLACED ( 14400 7560 ) FS ;
- logic87 sg13g2_nand2_1 + PLACED ( 16800 7560 ) FS ;
- logic88 sg13g2_nand2_1 + PLACED ( 19200 7560 ) FS ;
- logic89 sg13g2_nand2_1 + PLACED ( 21600 7560 ) FS ;
- logic90 sg13g2_nand2_1 + PLACED ( 24000 7560 ) FS ;
- logic91 sg13g2_nand2_1 + PLACED ( 26400 7560 ) FS ;
- logic92 sg13g2_nand2_1 + PLACED ( 28800 7560 ) FS ;
- logic93 sg13g2_nand2_1 + PLACED ( 31200 7560 ) FS ;
- logic94 sg13g2_nand2_1 + PLACED ( 33600 7560 ) FS ;
- logic95 sg13g2_nand2_1 + PLACED ( 36000 7560 ) FS ;
- logic96 sg13g2_nand2_1 + PLACED ( 38400 7560 ) FS ;
- logic97 sg13g2_nand2_1 + PLACED ( 40800 7560 ) FS ;
- logic98 sg13g2_nand2_1 + PLACED ( 43200 7560 ) FS ;
- logic99 sg13g2_nand2_1 + PLACED ( 45600 7560 ) FS ;
- logic100 sg13g2_nand2_1 + PLACED ( 48000 7560 ) FS ;
- logic101 sg13g2_nand2_1 + PLACED ( 50400 7560 ) FS ;
- logic102 sg13g2_nand2_1 + PLACED ( 52800 7560 ) FS ;
- logic103 sg13g2_nand2_1 + PLACED ( 55200 7560 ) FS ;
- logic104 sg13g2_nand2_1 + PLACED ( 57600 7560 ) FS ;
- logic105 sg13g2_nand2_1 + PLACED ( 60000 7560 ) FS ;
- logic106 sg13g2_nand2_1 + PLACED ( 62400 7560 ) FS ;
- logic107 sg13g2_nand2_1 + PLACED ( 64800 7560 ) FS ;
- logic108 sg13g2_nand2_1 + PLACED ( 67200 7560 ) FS ;
- logic109 sg13g2_nand2_1 + PLACED ( 69600 7560 ) FS ;
- logic110 sg13g2_nand2_1 + PLACED ( 72000 7560 ) FS ;
- logic111 sg13g2_nand2_1 + PLACED ( 74400 7560 ) FS ;
- logic112 sg13g2_nand2_1 + PLACED ( 76800 7560 ) FS ;
- logic113 sg13g2_nand2_1 + PLACED ( 79200 7560 ) FS ;
- logic114 sg13g2_nand2_1 + PLACED ( 81600 7560 ) FS ;
- logic115 sg13g2_nand2_1 + PLACED ( 84000 7560 ) FS ;
- logic116 sg13g2_nand2_1 + PLACED ( 86400 7560 ) FS ;
- logic117 sg13g2_nand2_1 + PLACED ( 88800 7560 ) FS ;
- logic118 sg13g2_nand2_1 + PLACED ( 91200 7560 ) FS ;
- logic119 sg13g2_nand2_1 + PLACED ( 93600 7560 ) FS ;
- logic120 sg13g2_nand2_1 + PLACED ( 0 11340 ) N ;
- logic121 sg13g2_nand2_1 + PLACED ( 2400 11340 ) N ;
- logic122 sg13g2_nand2_1 + PLACED ( 4800 11340 ) N ;
- logic123 sg13g2_nand2_1 + PLACED ( 7200 11340 ) N ;
- logic124 sg13g2_nand2_1 + PLACED ( 9600 11340 ) N ;
- logic125 sg13g2_nand2_1 + PLACED ( 12000 11340 ) N ;
- logic126 sg13g2_nand2_1 + PLACED ( 14400 11340 ) N ;
- logic127 sg13g2_nand2_1 + PLACED ( 16800 11340 ) N ;
- logic128 sg13g2_nand2_1 + PLACED ( 19200 11340 ) N ;
- logic129 sg13g2_nand2_1 + PLACED ( 21600 11340 ) N ;
- logic130 sg13g2_nand2_1 + PLACED ( 24000 11340 ) N ;
- logic131 sg13g2_nand2_1 + PLACED ( 26400 11340 ) N ;
- logic132 sg13g2_nand2_1 + PLACED ( 28800 11340 ) N ;
- logic133 sg13g2_nand2_1 + PLACED ( 31200 11340 ) N ;
- logic134 sg13g2_nand2_1 + PLACED ( 33600 11340 ) N ;
- logic135 sg13g2_nand2_1 + PLACED ( 36000 11340 ) N ;
- logic136 sg13g2_nand2_1 + PLACED ( 38400 11340 ) N ;
- logic137 sg13g2_nand2_1 + PLACED ( 40800 11340 ) N ;
- logic138 sg13g2_nand2_1 + PLACED ( 43200 11340 ) N ;
- logic139 sg13g2_nand2_1 + PLACED ( 45600 11340 ) N ;
- logic140 sg13g2_nand2_1 + PLACED ( 48000 11340 ) N ;
- logic141 sg13g2_nand2_1 + PLACED ( 50400 11340 ) N ;
- logic142 sg13g2_nand2_1 + PLACED ( 52800 11340 ) N ;
- logic143 sg13g2_nand2_1 + PLACED ( 55200 11340 ) N ;
- logic144 sg13g2_nand2_1 + PLACED ( 57600 11340 ) N ;
- logic145 sg13g2_nand2_1 + PLACED ( 60000 11340 ) N ;
- logic146 sg13g2_nand2_1 + PLACED ( 62400 11340 ) N ;
- logic147 sg13g2_nand2_1 + PLACED ( 64800 11340 ) N ;
- logic148 sg13g2_nand2_1 + PLACED ( 67200 11340 ) N ;
- logic149 sg13g2_nand2_1 + PLACED ( 69600 11340 ) N ;
- logic150 sg13g2_nand2_1 + PLACED ( 72000 11340 ) N ;
- logic151 sg13g2_nand2_1 + PLACED ( 74400 11340 ) N ;
- logic152 sg13g2_nand2_1 + PLACED ( 76800 11340 ) N ;
- logic153 sg13g2_nand2_1 + PLACED ( 79200 11340 ) N ;
- logic154 sg13g2_nand2_1 + PLACED ( 81600 11340 ) N ;
- logic155 sg13g2_nand2_1 + PLACED ( 84000 11340 ) N ;
- logic156 sg13g2_nand2_1 + PLACED ( 86400 11340 ) N ;
- logic157 sg13g2_nand2_1 + PLACED ( 88800 11340 ) N ;
- logic158 sg13g2_nand2_1 + PLACED ( 91200 11340 ) N ;
- logic159 sg13g2_nand2_1 + PLACED ( 93600 11340 ) N ;
- hold0 sg13g2_dlygate4sd3_1 + PLACED ( 0 18900 ) N ;
- spare_00_delay sg13g2_dlygate4sd3_1 + PLACED ( 0 22680 ) FS ;
- spare_00_nand0 sg13g2_nand2_1 + PLACED ( 4320 22680 ) FS ;
- spare_00_tie_low0 sg13g2_tielo + PLACED ( 6240 22680 ) FS ;
END COMPONENTS
NETS 3 ;
- spare_00_low0 ( spare_00_tie_low0 L_LO ) ( spare_00_nand0 A ) ( spare_00_nand0 B ) ;
- eco_slow_in ( logic0 Y ) ( spare_00_delay A ) ;
- eco_slow_out ( spare_00_delay X ) ( logic1 A ) ;
END NETS
END DESIGN
