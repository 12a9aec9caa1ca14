# sourced by every layout stage once the design and its constraints are read

set_effort normal

# steps, repairs and reports aim at the sign-off timing
set_signoff_aim
