max slew
