PINS 1 ;
    - tick + NET tick + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1564440 1655640 ) N ;
END PINS
