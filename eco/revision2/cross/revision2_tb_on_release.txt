errors: CLEAR then STATUS write-1-to-clear: ERROR_INFO 00000001, expected the wrong lane between them
errors: CLEAR then STATUS write-1-to-clear: ERROR_KEY 073497, expected the wrong lane's 0724fd
errors: CLEAR with ERROR clear, dropped release handshake at edge c-10: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR clear, dropped release handshake at edge c-11: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR clear, dropped release handshake at edge c-8: ERROR_INFO e1430002 ERROR_KEY 0499d1, expected the earlier capture's 00000001 0539bb
errors: CLEAR with ERROR clear, dropped release handshake at edge c-8: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR clear, dropped release handshake at edge c-9: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR clear, wrong-lane handshake at edge c-1: ERROR_INFO 00000005 ERROR_KEY 0265ce, expected the earlier capture's 00000001 03f595
errors: CLEAR with ERROR clear, wrong-lane handshake at edge c-1: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR clear, wrong-lane handshake at edge c-2: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR clear, wrong-lane handshake at edge c-3: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR clear, wrong-lane handshake at edge c-4: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR clear, wrong-lane handshake at edge c-5: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR set, dropped release handshake at edge c+0: ERROR_INFO 00000001 ERROR_KEY 0533b3, expected this error's e10b0002 04d3d9
errors: CLEAR with ERROR set, dropped release handshake at edge c+1: ERROR_INFO 00000001 ERROR_KEY 0554b3, expected this error's e10c0002 04c4ca
errors: CLEAR with ERROR set, dropped release handshake at edge c+2: ERROR_INFO 00000001 ERROR_KEY 0555b3, expected this error's e10d0002 04c5cb
errors: CLEAR with ERROR set, dropped release handshake at edge c-10: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR set, dropped release handshake at edge c-11: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR set, dropped release handshake at edge c-1: ERROR_INFO 00000001 ERROR_KEY 0532b3, expected this error's e10a0002 04d2d8
errors: CLEAR with ERROR set, dropped release handshake at edge c-2: ERROR_INFO 00000001 ERROR_KEY 0531b3, expected this error's e1090002 04c14b
errors: CLEAR with ERROR set, dropped release handshake at edge c-3: ERROR_INFO 00000001 ERROR_KEY 0530b3, expected this error's e1080002 04c04a
errors: CLEAR with ERROR set, dropped release handshake at edge c-4: ERROR_INFO 00000001 ERROR_KEY 03dfb3, expected this error's e1070002 023f59
errors: CLEAR with ERROR set, dropped release handshake at edge c-5: ERROR_INFO 00000001 ERROR_KEY 03deb3, expected this error's e1060002 023e58
errors: CLEAR with ERROR set, dropped release handshake at edge c-6: ERROR_INFO 00000001 ERROR_KEY 03ddb3, expected this error's e1050002 024dcb
errors: CLEAR with ERROR set, dropped release handshake at edge c-7: ERROR_INFO 00000001 ERROR_KEY 03dcb3, expected this error's e1040002 024cca
errors: CLEAR with ERROR set, dropped release handshake at edge c-8: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR set, dropped release handshake at edge c-9: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR set, wrong-lane handshake at edge c+0: ERROR_INFO 00000001 ERROR_KEY 019f99, expected this error's 00000009 000fc3
errors: CLEAR with ERROR set, wrong-lane handshake at edge c+1: ERROR_INFO 00000001 ERROR_KEY 03f089, expected this error's 0000000d 021040
errors: CLEAR with ERROR set, wrong-lane handshake at edge c-1: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR set, wrong-lane handshake at edge c-2: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR set, wrong-lane handshake at edge c-3: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR set, wrong-lane handshake at edge c-4: STATUS.ERROR 1, expected 0
errors: CLEAR with ERROR set, wrong-lane handshake at edge c-5: STATUS.ERROR 1, expected 0
errors: STATUS write-1-to-clear then CLEAR: STATUS.ERROR 1 after both, expected 0
errors: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
errors: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
errors: register 42 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
flush: after both resets a partial warp launched after 74 cycles, expected 42 (FLUSH_TIMEOUT reset 32)
flush: after s_axi_aresetn a partial warp launched after 74 cycles, expected 42 (FLUSH_TIMEOUT reset 32)
flush: register 08 reads 00000040, expected 00000020 under mask 0000ffff
flush: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
full_tables: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
latency: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
launch_stall: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
overlap: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
reset_axi: register 08 reads 00000040, expected 00000020 under mask 0000ffff
reset_axi: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
reset_both: register 08 reads 00000040, expected 00000020 under mask 0000ffff
reset_both: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
reset_core: first AXI read after the core reset failed
reset_core: register 08 reads 00000040, expected 00000020 under mask 0000ffff
reset_core: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
seed: register 08 reads 00000040, expected 00000020 under mask 0000ffff
seed: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
shift: register 08 reads 00000040, expected 00000020 under mask 0000ffff
shift: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
shift: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
workload: register 40 reads 4f4c0001, expected 4f4c0002 under mask ffffffff
