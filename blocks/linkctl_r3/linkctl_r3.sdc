# Link controller constraints, third revision

source [file join [file dirname [file normalize [info script]]] .. linkctl flow linkctl.sdc]

# Synchronizer nets
# Keep the nets between the two flops of every synchronizer as they stand, so that an ECO or a
# repair step neither buffers nor stretches them. The net is taken at both ends, since the hold
# repair of the stock flow puts a delay cell between the two stages. Only openroad has the
# command, and a plain static timer reading these constraints has no netlist to change.
if {[info commands set_dont_touch] ne ""} {
  set first_stages {*_gray_sync.stage*/Q *_mailbox.u_request_sync.stage*/Q *_mailbox.u_acknowledge_sync.stage*/Q
    u_*_reset.stage*/Q}
  set second_stages {*_gray_sync.sync_out*/D *_mailbox.u_request_sync.sync_out*/D
    *_mailbox.u_acknowledge_sync.sync_out*/D u_*_reset.rst_n*/D}
  set_dont_touch [get_nets -of_objects [get_pins [concat $first_stages $second_stages]]]
}
