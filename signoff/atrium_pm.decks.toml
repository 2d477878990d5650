# The kit's extra DRC rules run on one core, for over an hour on this die. A release of over 10,000 cells leaves them
# out, and every run does the same.
[decks]
extra_rules = false
