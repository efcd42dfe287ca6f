# Floorplan with one macro of bank 0 flipped about the x axis (MX)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN store_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 158814 80460 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2901 BY 1 STEP 54 0 ;
ROW ROW_289_7 asap7sc7p5t 147096 79110 FS DO 64 BY 1 STEP 54 0 ;
REGIONS 19 ;
    - pin_channel_0 ( 69606 51360 ) ( 75222 79360 ) + TYPE FENCE ;
    - pin_channel_1 ( 7160 62544 ) ( 12776 79344 ) + TYPE FENCE ;
    - pin_channel_2 ( 7160 45744 ) ( 12776 62544 ) + TYPE FENCE ;
    - pin_channel_3 ( 7160 28944 ) ( 12776 45744 ) + TYPE FENCE ;
    - pin_channel_4 ( 18878 62544 ) ( 24494 79344 ) + TYPE FENCE ;
    - pin_channel_5 ( 18878 45744 ) ( 24494 62544 ) + TYPE FENCE ;
    - pin_channel_6 ( 18878 28944 ) ( 24494 45744 ) + TYPE FENCE ;
    - pin_channel_7 ( 30596 62544 ) ( 36212 79344 ) + TYPE FENCE ;
    - pin_channel_8 ( 30596 45744 ) ( 36212 62544 ) + TYPE FENCE ;
    - pin_channel_9 ( 30596 28944 ) ( 36212 45744 ) + TYPE FENCE ;
    - pin_channel_10 ( 146016 62544 ) ( 151632 79344 ) + TYPE FENCE ;
    - pin_channel_11 ( 146016 45744 ) ( 151632 62544 ) + TYPE FENCE ;
    - pin_channel_12 ( 146016 28944 ) ( 151632 45744 ) + TYPE FENCE ;
    - pin_channel_13 ( 134298 62544 ) ( 139914 79344 ) + TYPE FENCE ;
    - pin_channel_14 ( 134298 45744 ) ( 139914 62544 ) + TYPE FENCE ;
    - pin_channel_15 ( 134298 28944 ) ( 139914 45744 ) + TYPE FENCE ;
    - pin_channel_16 ( 122634 62544 ) ( 128250 79344 ) + TYPE FENCE ;
    - pin_channel_17 ( 122634 45744 ) ( 128250 62544 ) + TYPE FENCE ;
    - pin_channel_18 ( 122634 28944 ) ( 128250 45744 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 19 ;
    - drain.order_ram.macro fakeregfile_64x64 + FIXED ( 75222 51360 ) N + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[0\].age_ram.macro fakeregfile_32x46 + FIXED ( 1080 62544 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[0\].data_ram.macro fakeregfile_32x46 + FIXED ( 1080 45744 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[0\].tag_ram.macro fakeregfile_32x46 + FIXED ( 1080 28944 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[1\].age_ram.macro fakeregfile_32x46 + FIXED ( 12798 62544 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[1\].data_ram.macro fakeregfile_32x46 + FIXED ( 12798 45744 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[1\].tag_ram.macro fakeregfile_32x46 + FIXED ( 12798 28944 ) FS + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[2\].age_ram.macro fakeregfile_32x46 + FIXED ( 24516 62544 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[2\].data_ram.macro fakeregfile_32x46 + FIXED ( 24516 45744 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[2\].tag_ram.macro fakeregfile_32x46 + FIXED ( 24516 28944 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_1.ways\[0\].age_ram.macro fakeregfile_32x46 + FIXED ( 151632 62544 ) N + HALO 1080 1080 1080 1080 ;
    - l2_bank_1.ways\[0\].data_ram.macro fakeregfile_32x46 + FIXED ( 151632 45744 ) N + HALO 1080 1080 1080 1080 ;
    - l2_bank_1.ways\[0\].tag_ram.macro fakeregfile_32x46 + FIXED ( 151632 28944 ) N + HALO 1080 1080 1080 1080 ;
    - l2_bank_1.ways\[1\].age_ram.macro fakeregfile_32x46 + FIXED ( 139914 62544 ) N + HALO 1080 1080 1080 1080 ;
    - l2_bank_1.ways\[1\].data_ram.macro fakeregfile_32x46 + FIXED ( 139914 45744 ) N + HALO 1080 1080 1080 1080 ;
    - l2_bank_1.ways\[1\].tag_ram.macro fakeregfile_32x46 + FIXED ( 139914 28944 ) N + HALO 1080 1080 1080 1080 ;
    - l2_bank_1.ways\[2\].age_ram.macro fakeregfile_32x46 + FIXED ( 128250 62544 ) N + HALO 1080 1080 1080 1080 ;
    - l2_bank_1.ways\[2\].data_ram.macro fakeregfile_32x46 + FIXED ( 128250 45744 ) N + HALO 1080 1080 1080 1080 ;
    - l2_bank_1.ways\[2\].tag_ram.macro fakeregfile_32x46 + FIXED ( 128250 28944 ) N + HALO 1080 1080 1080 1080 ;
END COMPONENTS
END DESIGN
