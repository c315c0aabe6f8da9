# GLOBAL ROUTING CAPACITY
# A quarter of every layer is kept back for pin access and vias. With all tracks counted,
# the global router filled the content crossbar channel beside the bank pins to 130% of
# what the detailed router could use, and the detailed route never converged there.
set_global_routing_layer_adjustment M2-M7 0.25

