package sensor_feed_pkg;

  // code that the sensor model reports before its trim is added
  int temperature_code = 300;

endpackage
