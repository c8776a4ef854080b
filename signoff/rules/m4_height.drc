source($input, $top_cell)
report("M4 height", $report)

# An M4 shape under 481 nm wide whose vertical extent is an even multiple of
# the 24 nm minimum width breaks the kit's M4.W.3. The grid's via pads over
# the SRAM power pins were such shapes. Sign-off runs the kit's deck on
# sampled windows and rarely draws one over an SRAM, so this rule runs on the
# whole layout.
m4 = input(40, 0)
vertical = m4.width(481.nm, projection).edges.with_angle(90)
even = vertical.with_length(48.nm)
(2..10).each do |multiple|
  even += vertical.with_length((48 * multiple).nm)
end
even.output("M4_HEIGHT", "M4 under 481 nm wide with a height that is an even multiple of 24 nm")
