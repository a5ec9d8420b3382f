# Turns every logic cell that stands upright, so that thousands of cells
# count as moved.
/^    - [^ ]* sg13g2_[a-eg-z][a-z0-9]*_[0-9]* \(+ SOURCE [A-Z]* \)\?+ PLACED ( [0-9]* [0-9]* ) N ;$/s/ N ;$/ FN ;/
