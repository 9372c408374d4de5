# Floorplan stage of a slice whose netlist has 37 record banks: cells and macros over 53% of the frozen core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rack_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 169884 122040 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3106 BY 444 STEP 54 270 ;
COMPONENTS 46 ;
    - u_records.g_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 1080 1080 ) N ;
    - u_records.g_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 9504 1080 ) N ;
    - u_records.g_bank\[2\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 17928 1080 ) N ;
    - u_records.g_bank\[3\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 26352 1080 ) N ;
    - u_records.g_bank\[4\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 34776 1080 ) N ;
    - u_records.g_bank\[5\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 43200 1080 ) N ;
    - u_records.g_bank\[6\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 51624 1080 ) N ;
    - u_records.g_bank\[7\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 60048 1080 ) N ;
    - u_records.g_bank\[8\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 68472 1080 ) N ;
    - u_records.g_bank\[9\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 76896 1080 ) N ;
    - u_records.g_bank\[10\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 85320 1080 ) N ;
    - u_records.g_bank\[11\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 93744 1080 ) N ;
    - u_records.g_bank\[12\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 102168 1080 ) N ;
    - u_records.g_bank\[13\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 110592 1080 ) N ;
    - u_records.g_bank\[14\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 119016 1080 ) N ;
    - u_records.g_bank\[15\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 127440 1080 ) N ;
    - u_records.g_bank\[16\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 135864 1080 ) N ;
    - u_records.g_bank\[17\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 144288 1080 ) N ;
    - u_records.g_bank\[18\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 152712 1080 ) N ;
    - u_records.g_bank\[19\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 1080 44280 ) N ;
    - u_records.g_bank\[20\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 9504 44280 ) N ;
    - u_records.g_bank\[21\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 17928 44280 ) N ;
    - u_records.g_bank\[22\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 26352 44280 ) N ;
    - u_records.g_bank\[23\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 34776 44280 ) N ;
    - u_records.g_bank\[24\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 43200 44280 ) N ;
    - u_records.g_bank\[25\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 51624 44280 ) N ;
    - u_records.g_bank\[26\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 60048 44280 ) N ;
    - u_records.g_bank\[27\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 68472 44280 ) N ;
    - u_records.g_bank\[28\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 76896 44280 ) N ;
    - u_records.g_bank\[29\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 85320 44280 ) N ;
    - u_records.g_bank\[30\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 93744 44280 ) N ;
    - u_records.g_bank\[31\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 102168 44280 ) N ;
    - u_records.g_bank\[32\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 110592 44280 ) N ;
    - u_records.g_bank\[33\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 119016 44280 ) N ;
    - u_records.g_bank\[34\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 127440 44280 ) N ;
    - u_records.g_bank\[35\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 135864 44280 ) N ;
    - u_records.g_bank\[36\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 144288 44280 ) N ;
    - g_state\[0\].u_state.u_macro fakeregfile_32x46 + FIXED ( 1080 87360 ) N ;
    - g_state\[1\].u_state.u_macro fakeregfile_32x46 + FIXED ( 8100 87360 ) N ;
    - g_state\[2\].u_state.u_macro fakeregfile_32x46 + FIXED ( 15120 87360 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 104160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 104430 ) FS ;
    - u_ack_queue.entry_valid\[0\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R ;
    - u_ack_queue.entry_valid\[1\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R ;
    - u_ack_queue.entry_valid\[2\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R ;
    - u_ack_queue.entry_valid\[3\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
