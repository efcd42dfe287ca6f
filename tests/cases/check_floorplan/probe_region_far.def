# Floorplan whose bank 0 compare region lies at the centre, away from its macros
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN store_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 158814 80460 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2901 BY 1 STEP 54 0 ;
ROW ROW_289_7 asap7sc7p5t 147096 79110 FS DO 64 BY 1 STEP 54 0 ;
REGIONS 4 ;
    - level_one ( 31000 3240 ) ( 127000 28000 ) + TYPE FENCE ;
    - port_registers ( 1080 1080 ) ( 157734 3240 ) + TYPE FENCE ;
    - probe_0 ( 72000 28944 ) ( 84000 79344 ) + TYPE FENCE ;
    - probe_1 ( 111000 28944 ) ( 123300 79344 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 24 ;
    - drain.order_ram.macro fakeregfile_64x64 + FIXED ( 75222 51360 ) N + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[0\].age_ram.macro fakeregfile_32x46 + FIXED ( 1080 62544 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[0\].data_ram.macro fakeregfile_32x46 + FIXED ( 1080 45744 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[0\].tag_ram.macro fakeregfile_32x46 + FIXED ( 1080 28944 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[1\].age_ram.macro fakeregfile_32x46 + FIXED ( 12798 62544 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[1\].data_ram.macro fakeregfile_32x46 + FIXED ( 12798 45744 ) FN + HALO 1080 1080 1080 1080 ;
    - l2_bank_0.ways\[1\].tag_ram.macro fakeregfile_32x46 + FIXED ( 12798 28944 ) FN + HALO 1080 1080 1080 1080 ;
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
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - level_one_cell NAND2xp5_ASAP7_75t_R + PLACED ( 50000 10000 ) N ;
    - port_cell DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 1080 ) N ;
    - probe_0_cell NAND2xp5_ASAP7_75t_R + PLACED ( 75000 50000 ) N ;
    - probe_1_cell NAND2xp5_ASAP7_75t_R + PLACED ( 115000 50000 ) N ;
END COMPONENTS
GROUPS 4 ;
    - level_one level_one_cell + REGION level_one ;
    - port_registers port_cell + REGION port_registers ;
    - probe_0 probe_0_cell + REGION probe_0 ;
    - probe_1 probe_1_cell + REGION probe_1 ;
END GROUPS
END DESIGN
