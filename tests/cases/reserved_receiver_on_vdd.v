module zuera_rg (lane0_data,
    lane5_data,
    VDD,
    VDD_SW,
    VSS);
 input [46:32] lane0_data;
 input [46:32] lane5_data;
 inout VDD;
 inout VDD_SW;
 inout VSS;

 wire \u_lane0.reserved_bit32 ;
 wire \u_lane5.reserved_bit40 ;

 BUFx2_ASAP7_75t_R input_lane0_data32 (.A(lane0_data[32]),
    .Y(\u_lane0.reserved_bit32 ),
    .VDD(VDD),
    .VSS(VSS));
 BUFx2_ASAP7_75t_R input_lane5_data40 (.A(lane5_data[40]),
    .Y(\u_lane5.reserved_bit40 ),
    .VDD(VDD),
    .VSS(VSS));
endmodule
