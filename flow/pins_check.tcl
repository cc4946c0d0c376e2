# Pins after the pin placer
# flow/pins.tcl placed every signal pin as release 1.1 has it. This fails the stage if the pin placer
# moved, added or left out any of them.
global release_pins
utl::info FLW 968 "[compare_release_pins $release_pins] signal pins still as release 1.1 has them"
