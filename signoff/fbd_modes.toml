[[mode]]
name = "func"
sdc = ["constraints/$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/${grade}_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_request", "u_config.cfg_acknowledge", "u_config.cfg_need", "u_config.status_request", "u_ring.status_acknowledge",
        "u_config.status_halt", "u_ring.status_halted"]
reason = "four-phase handshake levels and the core's status halt with its report, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer"]
to = ["u_config.holding"]
gated_by = ["u_config.u_request_sync.stage2"]
reason = "the transfer register is held while the request is high; the core copies it only after synchronizing the request"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot"]
to = ["u_ring.status_copy"]
gated_by = ["u_ring.u_status_request_sync.stage2", "u_ring.u_status_halt_sync.stage2"]
reason = "the snapshot is held while the status request is high; the ring side copies it only after synchronizing the request, and not while it sees the core halted"

[[allow]]
what = "constant_output"
names = ["px_tdata[17]", "px_tdata[18]", "px_tdata[19]", "px_tdata[37]", "px_tdata[38]", "px_tdata[39]"]
reason = "byte padding of the 40-bit result stream, zero by the interface's result layout"

