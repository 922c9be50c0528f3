# Global routing layers and their derating. The layers above M4 see no cell pins, so they keep a
# smaller share back for the detailed router.
dict for {layer adjustment} $::env(MBP_ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold repair keeps nothing in hand past its margin (the make include names the hook)
source $::env(MBP_HOLD_REPAIR_TCL)
