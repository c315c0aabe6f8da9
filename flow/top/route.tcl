# GLOBAL ROUTING CAPACITY
# A quarter of every layer is kept back for pin access and vias. With all tracks counted,
# the global router filled the content crossbar channel beside the bank pins to 130% of
# what the detailed router could use, and the detailed route never converged there.
set_global_routing_layer_adjustment M2-M7 0.25


# SETUP REPAIR
# Global routes add 50 to 100 ps to the write-data enable that axi_wr_wready drives into
# some 290 registers. With its cone rebuilt here the extracted top meets setup after the
# ECO stage, and without it it missed by 14 ps.
set setup_repair_args {-remap}
