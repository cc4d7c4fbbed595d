# Written by make outline from 7789.5 um2 of scan-swapped cells and 4213.4 um2 of macros
set die_width 214.056
set die_height 133.920
set notch_x 139.104
set notch_y 73.710
set core_margin 2.16
