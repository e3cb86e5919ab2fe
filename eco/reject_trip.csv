# Release 1.6 metal-only fix: spare gates for the rejected-record trip cause, read by eco/reject_trip.tcl
# gate: name of the new function and of the net it drives (a flop drives its QN, the complement)
# kind: spare kind; group: a spare group number, or empty for the nearest free one
# inputs: PIN=SOURCE, where SOURCE is @gate, tie (left on the group's tie) or a pin query
# loads: pins moved onto the gate's output, as pin queries; "all:" takes every load of the net
# A pin query is INSTANCE/PIN followed by steps: >PIN goes to that pin of the cell driving the net,
# <MASTER/PIN to the one load of the net whose cell matches MASTER, at PIN, and .PIN to another pin
# of the same cell.
gate,kind,group,inputs,loads
reject_lanes_0_1,nand,,A=u_lane0.reject$_SDFF_PP0_/QN B=u_lane1.reject$_SDFF_PP0_/QN,
reject_lanes_2_3,nand,,A=u_lane2.reject$_SDFF_PP0_/QN B=u_lane3.reject$_SDFF_PP0_/QN,
reject_none_4_5,nor,,A=u_power.u_clamp_reject.g_bit[0].u_and/Y B=u_power.u_clamp_reject.g_bit[1].u_and/Y,
reject_none_6_7,nor,,A=u_power.u_clamp_reject.g_bit[2].u_and/Y B=u_power.u_clamp_reject.g_bit[3].u_and/Y,
reject_none_0_3,nor,,A=@reject_lanes_0_1 B=@reject_lanes_2_3,
reject_lanes_0_5,nand,,A=@reject_none_0_3 B=@reject_none_4_5,
reject_none_0_5,inv,,A=@reject_lanes_0_5,
reject_trip_hold,oai22,,A1=u_regs.control[0]$_SDFFE_PP0P_/D>A2 A2=u_regs.request_wdata[2]$_DFFE_PP_/QN B1=u_regs.control[0]$_SDFFE_PP0P_/D>B2 B2=@reject_trip,
reject_trip_clear,nand,,A=@reject_trip_hold B=u_regs.control[0]$_SDFFE_PP0P_/D>A1,
reject_trip_next,inv,,A=@reject_trip_clear,
reject_trip,flop,,D=@reject_trip_next,
reject_trip_live,nor,,A=@reject_trip B=u_threshold.trip_cause[3]$_SDFF_PP0_/D>A>A1,
reject_trip_idle,inv,,A=@reject_trip_live,
reject_cause_next,aoi22,,A1=@reject_none_0_5 A2=@reject_none_6_7 B1=@reject_trip_idle B2=tie,
reject_cause,flop,,D=@reject_cause_next,
reject_cause_armed,nor,,A=@reject_cause B=u_regs.control[0]$_SDFFE_PP0P_/QN,
trip_cause_4_hold,oai22,,A1=@reject_cause A2=u_regs.control[0]$_SDFFE_PP0P_/QN B1=u_threshold.trip_cause[3]$_SDFF_PP0_/D>A>B2 B2=@trip_cause_4,
trip_cause_4_clear,inv,,A=@trip_cause_4_hold,
trip_cause_4_next,nor,,A=@trip_cause_4_clear B=u_threshold.trip_cause[3]$_SDFF_PP0_/D>A>A1,
trip_cause_4,flop,,D=@trip_cause_4_next,
cause_any_old,inv,,A=u_threshold.tripped$_SDFF_PP0_/D>A1,
cause_none,nor,,A=@cause_any_old B=@reject_cause_armed,all:u_threshold.tripped$_SDFF_PP0_/D>A1
read_control_2,nor,,A=u_regs.control[1]$_SDFFE_PP1P_/QN<OA332*/A2.A1 B=@reject_trip,
read_select_2,nor,,A=u_regs.access_rdata[2]$_SDFFE_PP0P_/D>A>A2>A>A B=@read_control_2,u_regs.access_rdata[2]$_SDFFE_PP0P_/D>A>A2
read_trip_cause_4,nor,,A=u_threshold.trip_cause[3]$_SDFF_PP0_/QN<OA332*/A2.A1 B=@trip_cause_4,
read_select_4_old,inv,,A=u_regs.access_rdata[4]$_SDFFE_PP0P_/D>C>A2,
read_select_4,nor,,A=@read_select_4_old B=@read_trip_cause_4,u_regs.access_rdata[4]$_SDFFE_PP0P_/D>C>A2
