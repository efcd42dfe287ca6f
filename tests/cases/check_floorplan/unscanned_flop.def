# Placed design with a flop left without its scan twin and a scan flop whose SE is on a data net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN store_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - scan_buffer BUFx4_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - good_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - plain_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - data_se_reg SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - scan_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 2012 10000 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 3012 10000 ) S ;
    - st_valid + NET st_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 4012 0 ) N ;
END PINS
NETS 6 ;
    - scan_en ( PIN scan_en ) ( scan_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_buffer Y ) ( good_reg SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( good_reg CLK ) ( plain_reg CLK ) ( data_se_reg CLK ) + USE SIGNAL ;
    - st_valid ( PIN st_valid ) ( good_reg D ) ( plain_reg D ) ( data_se_reg D ) ( data_se_reg SE ) + USE SIGNAL ;
    - scan_tie_net ( scan_tie L ) ( good_reg SI ) ( data_se_reg SI ) + USE SIGNAL ;
    - unused ( good_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
