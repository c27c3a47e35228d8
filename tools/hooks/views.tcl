# laypnr: the timing views hold the delays as the tables and the extracted wires give them. The layout's
# sign-off aim reads data paths slower than the sign-off does, and with it the partition's view gave a
# minimum period of 6.64 ns where the partition's own sign-off met 6.4 ns with 0.047 ns to spare.
set_signoff_aim -off
