# REGISTERS WHOSE NEXT STATE VERSION 2 CHANGES
# read data bits 1:0 (ID 474D4502, EVENTS.DROPPED)
u_apb.read_hold[0]$_DFFE_PP_
u_apb.read_hold[1]$_DFFE_PP_
# 01C is mapped and writable
u_apb.access_error$_DFFE_PP_
u_apb.access_byte_write[0]$_DFFE_PP_
u_apb.access_byte_write[1]$_DFFE_PP_

# NEW REGISTERS
u_apb.events_dropped$_DFFE_PP_
