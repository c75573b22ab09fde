VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qdc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1440000 180000 ) ;
COMPONENTS 16 ;
    - g_column[0].u_tile qdc_tile + FIXED ( 4848 63954 ) N ;
    - g_column[1].u_tile qdc_tile + FIXED ( 184848 63954 ) N ;
    - g_column[2].u_tile qdc_tile + FIXED ( 364848 63954 ) N ;
    - g_column[3].u_tile qdc_tile + FIXED ( 544848 63954 ) N ;
    - g_column[4].u_tile qdc_tile + FIXED ( 724848 63954 ) N ;
    - g_column[5].u_tile qdc_tile + FIXED ( 904848 63954 ) N ;
    - g_column[6].u_tile qdc_tile + FIXED ( 1084848 63954 ) N ;
    - g_column[7].u_tile qdc_tile + FIXED ( 1264848 63954 ) N ;
    - g_column[0].u_sram_port.u_sram.u_ram fakeram7_2048x39 + FIXED ( 154848 6720 ) N ;
    - g_column[1].u_sram_port.u_sram.u_ram fakeram7_2048x39 + FIXED ( 334848 6720 ) N ;
    - g_column[2].u_sram_port.u_sram.u_ram fakeram7_2048x39 + FIXED ( 514848 80000 ) W ;
    - g_column[3].u_sram_port.u_sram.u_ram fakeram7_2048x39 + FIXED ( 694848 6720 ) N ;
    - g_column[4].u_sram_port.u_sram.u_ram fakeram7_2048x39 + FIXED ( 874848 6720 ) N ;
    - g_column[5].u_sram_port.u_sram.u_ram fakeram7_2048x39 + FIXED ( 1059848 6720 ) N ;
    - g_column[6].u_sram_port.u_sram.u_ram fakeram7_2048x39 + FIXED ( 1234848 6720 ) N ;
    - g_column[7].u_sram_port.u_sram.u_ram fakeram7_2048x39 + FIXED ( 1414848 6720 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 720000 0 ) N ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( g_column[0].u_tile core_clk ) ;
END NETS
END DESIGN
