# SIGNALS OF B0 THAT B1 READS
# name          B0 pin          function of register states q() and ports port()
rounds          rebuffer5486/Y     q("u_sequencer.round_valid$_DFFE_PP_")
access          _063622_/Y      q("u_apb_bridge.armed$_DFFE_PP_") and q("u_apb_bridge.u_request_sync.q$_DFF_P_") and not q("u_apb_bridge.acknowledge$_DFFE_PP_")
aligned         _063623_/Y      not q("u_apb_bridge.hold_addr[0]$_DFFE_PP_") and not q("u_apb_bridge.hold_addr[1]$_DFFE_PP_")
word_error      _063646_/Y      q("u_apb_bridge.hold_addr[4]$_DFFE_PP_") and not any(q("u_apb_bridge.hold_addr[%d]$_DFFE_PP_" % b) for b in (2, 3, 5, 6, 7, 8, 9, 10, 11))
word_command    _063626_/Y      q("u_apb_bridge.hold_addr[3]$_DFFE_PP_") and not any(q("u_apb_bridge.hold_addr[%d]$_DFFE_PP_" % b) for b in (2, 4, 5, 6, 7, 8, 9, 10, 11))
write_strobe    _063628_/Y      q("u_apb_bridge.armed$_DFFE_PP_") and q("u_apb_bridge.u_request_sync.q$_DFF_P_") and not q("u_apb_bridge.acknowledge$_DFFE_PP_") and q("u_apb_bridge.hold_write$_DFFE_PP_") and q("u_apb_bridge.hold_strb[0]$_DFFE_PP_") and not q("u_apb_bridge.hold_addr[0]$_DFFE_PP_") and not q("u_apb_bridge.hold_addr[1]$_DFFE_PP_")
start_allowed   _063636_/Y      (sum(q("u_apb_regs.config_table[%d]$_DFFE_PP_" % b) << b for b in range(3)) <= 4 and 0 < sum(q("u_apb_regs.config_records[%d]$_DFFE_PP_" % b) << b for b in range(11)) <= 1024 and not q("u_sequencer.slot_full$_DFFE_PP_")) or not (q("u_apb_bridge.armed$_DFFE_PP_") and q("u_apb_bridge.u_request_sync.q$_DFF_P_") and not q("u_apb_bridge.acknowledge$_DFFE_PP_") and q("u_apb_bridge.hold_write$_DFFE_PP_") and q("u_apb_bridge.hold_strb[0]$_DFFE_PP_") and not q("u_apb_bridge.hold_addr[0]$_DFFE_PP_") and not q("u_apb_bridge.hold_addr[1]$_DFFE_PP_")) or not q("u_apb_bridge.hold_wdata[0]$_DFFE_PP_")
reset_n         _063569_/Y      (not port("test_mode") and not q("u_core_reset_sync.late$_DFF_P_")) or (port("rst_n") and port("test_mode"))
