VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11000 0 ) ( 11000 4000 ) ( 5500 4000 ) ( 5500 10000 ) ( 0 10000 ) ;
COMPONENTS 80 ;
    - u_gate0 ICGx8DC_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_gate1 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
    - u_gate2 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 0 ) N ;
    - u_gate3 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 0 ) N ;
    - u_gate4 ICGx8DC_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_gate5 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 270 ) N ;
    - u_gate6 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 270 ) N ;
    - u_gate7 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 270 ) N ;
    - u_gate8 ICGx8DC_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_gate9 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 540 ) N ;
    - u_gate10 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 540 ) N ;
    - u_gate11 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 540 ) N ;
    - u_gate12 ICGx8DC_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - u_gate13 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 810 ) N ;
    - u_gate14 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 810 ) N ;
    - u_gate15 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 810 ) N ;
    - u_gate16 ICGx8DC_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u_gate17 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - u_gate18 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 1080 ) N ;
    - u_gate19 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 1080 ) N ;
    - u_gate20 ICGx8DC_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - u_gate21 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 1350 ) N ;
    - u_gate22 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 1350 ) N ;
    - u_gate23 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 1350 ) N ;
    - u_gate24 ICGx8DC_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - u_gate25 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 1620 ) N ;
    - u_gate26 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 1620 ) N ;
    - u_gate27 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 1620 ) N ;
    - u_gate28 ICGx8DC_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
    - u_gate29 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 1890 ) N ;
    - u_gate30 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 1890 ) N ;
    - u_gate31 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 1890 ) N ;
    - u_gate32 ICGx8DC_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - u_gate33 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 2160 ) N ;
    - u_gate34 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 2160 ) N ;
    - u_gate35 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 2160 ) N ;
    - u_gate36 ICGx8DC_ASAP7_75t_R + PLACED ( 0 2430 ) N ;
    - u_gate37 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 2430 ) N ;
    - u_gate38 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 2430 ) N ;
    - u_gate39 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 2430 ) N ;
    - u_gate40 ICGx8DC_ASAP7_75t_R + PLACED ( 0 2700 ) N ;
    - u_gate41 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 2700 ) N ;
    - u_gate42 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 2700 ) N ;
    - u_gate43 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 2700 ) N ;
    - u_gate44 ICGx8DC_ASAP7_75t_R + PLACED ( 0 2970 ) N ;
    - u_gate45 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 2970 ) N ;
    - u_gate46 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 2970 ) N ;
    - u_gate47 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 2970 ) N ;
    - u_gate48 ICGx8DC_ASAP7_75t_R + PLACED ( 0 3240 ) N ;
    - u_gate49 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 3240 ) N ;
    - u_gate50 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 3240 ) N ;
    - u_gate51 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 3240 ) N ;
    - u_gate52 ICGx8DC_ASAP7_75t_R + PLACED ( 0 3510 ) N ;
    - u_gate53 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 3510 ) N ;
    - u_gate54 ICGx8DC_ASAP7_75t_R + PLACED ( 5184 3510 ) N ;
    - u_gate55 ICGx8DC_ASAP7_75t_R + PLACED ( 7776 3510 ) N ;
    - u_gate56 ICGx8DC_ASAP7_75t_R + PLACED ( 0 4050 ) N ;
    - u_gate57 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 4050 ) N ;
    - u_gate58 ICGx8DC_ASAP7_75t_R + PLACED ( 0 4320 ) N ;
    - u_gate59 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 4320 ) N ;
    - u_gate60 ICGx8DC_ASAP7_75t_R + PLACED ( 0 4590 ) N ;
    - u_gate61 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 4590 ) N ;
    - u_gate62 ICGx8DC_ASAP7_75t_R + PLACED ( 0 4860 ) N ;
    - u_gate63 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 4860 ) N ;
    - u_gate64 ICGx8DC_ASAP7_75t_R + PLACED ( 0 5130 ) N ;
    - u_gate65 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 5130 ) N ;
    - u_gate66 ICGx8DC_ASAP7_75t_R + PLACED ( 0 5400 ) N ;
    - u_gate67 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 5400 ) N ;
    - u_gate68 ICGx8DC_ASAP7_75t_R + PLACED ( 0 5670 ) N ;
    - u_gate69 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 5670 ) N ;
    - u_gate70 ICGx8DC_ASAP7_75t_R + PLACED ( 0 5940 ) N ;
    - u_gate71 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 5940 ) N ;
    - u_gate72 ICGx8DC_ASAP7_75t_R + PLACED ( 0 6210 ) N ;
    - u_gate73 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 6210 ) N ;
    - u_gate74 ICGx8DC_ASAP7_75t_R + PLACED ( 0 6480 ) N ;
    - u_gate75 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 6480 ) N ;
    - u_gate76 ICGx8DC_ASAP7_75t_R + PLACED ( 0 6750 ) N ;
    - u_gate77 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 6750 ) N ;
    - u_gate78 ICGx8DC_ASAP7_75t_R + PLACED ( 0 7020 ) N ;
    - u_gate79 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 7020 ) N ;
END COMPONENTS
END DESIGN
