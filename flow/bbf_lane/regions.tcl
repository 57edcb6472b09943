# The gain-pipeline region takes its share of the logic width, but the state-path region never gets
# less than the kick-parameter SRAM, its halo and the opening east of it into the channel.
proc split_logic_width {logic_width kparam_width} {
  set gain_region [expr {$::env(FP_GAIN_SHARE) * $logic_width}]
  set state_region [expr {$logic_width - $gain_region}]
  set state_region_min [expr {$kparam_width + $::env(FP_HALO) + $::env(FP_CHANNEL_JOIN)}]
  if {$state_region < $state_region_min} {
    set state_region $state_region_min
    set gain_region [expr {$logic_width - $state_region}]
  }
  return [list $state_region $gain_region]
}
