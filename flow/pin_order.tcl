# PIN ORDER
# Ports by edge, in placement order. West and east run from north to south, north and south from west
# to east. A bus name stands for all its bits, from bit 0 up.
set ::pin_order {
  west {
    cpu_req_valid cpu_req_ready cpu_req_desc
    gpu_req_valid gpu_req_ready gpu_req_desc
  }
  east {
    dfi_cs_p0 dfi_address_p0
    col_valid col_write col_bank col_length col_id col_wbuf col_qos col_source col_error
  }
  north {
    reg_req reg_write reg_addr reg_wdata
    cfg_clk cfg_rst_n
    reg_ack reg_rdata
  }
  south {
    scan_in scan_mode scan_en
    sch_clk sch_rst_n
    scan_out
  }
}

# PIN LAYERS
set ::pin_layers {west M4 east M4 north M5 south M5}
