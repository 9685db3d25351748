# Routing of the nets that an ECO touched

proc eco_route_touched { nets stem } {
  utl::error FLW 90 "eco_route_touched is not written yet."
}
