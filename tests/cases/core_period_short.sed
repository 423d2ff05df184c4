s/^set core_period 7\.272$/set core_period 3.0/
