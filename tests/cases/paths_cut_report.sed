# Cuts setup.rpt after the first path's arrival time, inside its required time.
/data arrival time/{
n
n
n
q
}
