# A pin that the top lacks: the stage must stop before any change.
u_part7/no_such_pin -1.0
