# Buffering against crosstalk answers no limit of this block and stays off in every later step;
# the setting is kept in the database.
set_signoff_parts -noise_cures 0
puts "Settings: [get_signoff_parts]"
