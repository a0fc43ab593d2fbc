# Trial metal revision 0x02: EVENTS.DROP (eco/trial/drop_event.rst)
# Base: the release 1.4 build of commit a019497, build/flow/10_final.v. The
# four decode nets below are those of this base, as eco/trial/decode_nets.py
# prints them, and must be looked up again in every new base (the list of
# release 1.3 named _24646_, _24644_, _24284_ and _24676_).

# VERSION BYTE 0x01 TO 0x02
revision 0 0
revision 1 1

# DECODE NETS OF THE BASE
#   _24417_  high while a write to EVENTS is performed (AND3 _42566_/Y)
#   _24416_  access word address 4 to 7, offsets 0x010 to 0x01C (AND3 _42565_/Y)
#   _23881_  access word address bits [1:0] are 01 (AND2 _41707_/Y)
#   _23831_  rst_port of the register file (OR3 _41626_/Y)
# This base has the EVENTS write only high, so a spare inverter gives its
# low form.
# u_regfile.state_q[2] is the EXECUTE bit of the one-hot handshake state.

# EVENTS.DROP
# The flop is placed with its D low and moved onto its next state once that
# exists, because the next state reads the flop's own output.
gate drop_flop flop D=low CLK=u_regfile.events_q[2]$_SDFF_PP0_/CLK QN=drop_n
gate drop inv A=drop_n Y=drop
gate events_write_n inv A=_24417_ Y=events_write_n
gate drop_held_n oai21 A1=events_write_n A2=u_regfile.access_wdata_q[3]$_DFFE_PP_/QN B=drop Y=drop_held_n
gate drop_reset inv A=u_core_reset.rst_logic$_DFF_P_/QN Y=drop_reset
gate drop_next aoi21 A1=u_npu_rx.tile_dropped$_SDFF_PP0_/QN A2=drop_held_n B=drop_reset Y=drop_next
move drop_flop/D drop_next

# EVENTS BIT 3 ON THE READ PATH
# The select takes EXECUTE as state_q[2] with state_q[1] low, as synthesis
# decodes it in the trial netlist, so that the two agree in every state code.
gate read_execute nor2 A=u_regfile.state_q[2]$_DFF_P_/QN B=_23831_ Y=read_execute
gate read_select_n nand2 A=_24416_ B=_23881_ Y=read_select_n
gate read_refused nand2 A=u_regfile.access_stale_q$_DFFE_PP_/QN B=u_regfile.access_write_q$_DFFE_PP_/QN Y=read_refused
gate read_drop_n nand2 A=u_regfile.state_q[1]$_DFF_P_/QN B=drop Y=read_drop_n
gate read_plain nor2 A=read_select_n B=read_refused Y=read_plain
gate read_miss nand2 A=read_plain B=read_execute Y=read_miss
gate read_old_n inv A=u_regfile.ack_rdata[3]$_DFFE_PP_/D Y=read_old_n
gate read_data oai21 A1=read_miss A2=read_drop_n B=read_old_n Y=read_data
move u_regfile.ack_rdata[3]$_DFFE_PP_/D read_data
