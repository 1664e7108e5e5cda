# Bench runs of the ECO: the strip's, and a fault in every macro, so that every bit of MBIST_FAIL is seen set
+test=workload
+test=resets
+test=mbist
+test=mbist_fault +mbist_fault=u_pe0.u_field1.u_macro,19,37
+test=mbist_fault +mbist_fault=u_macro,20,5
+test=links
+test=hazards
+test=ahb
+test=random +seed=1
+test=random +seed=2
+test=random +seed=3
+test=random +seed=4
