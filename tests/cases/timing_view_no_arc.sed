# The output out loses its clock arc, so its measured arcs have no timing group
/^    pin("out") {$/,/^    }$/{
  /^      timing() {$/,/^      }$/d
}
