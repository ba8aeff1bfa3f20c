rtl/sch_pkg.sv
rtl/sch_synchronizer.sv
rtl/sch_reset_sync.sv
rtl/sch_clock_gate.sv
rtl/sch_ingress.sv
rtl/sch_mapper.sv
rtl/sch_enqueue.sv
rtl/sch_memory.sv
rtl/sch_queue.sv
rtl/sch_window.sv
rtl/sch_bank.sv
rtl/sch_arbiter.sv
rtl/sch_quantum.sv
rtl/sch_registers.sv
rtl/sch_shadow.sv
rtl/lyrebird_sch.sv
