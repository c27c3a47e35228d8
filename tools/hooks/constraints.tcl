# laypnr: every step and report aims at the sign-off timer's view of the constraints
set_signoff_aim
