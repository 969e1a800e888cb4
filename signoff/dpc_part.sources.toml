# Written by scripts/check_stacks.py: where the top's via stacks land on the M6 supply pins of every copy, in partition coordinates.
[power]
sources.VDD = [["M6", 1.436, 4.293], ["M6", 1.436, 9.693], ["M6", 1.436, 15.093], ["M6", 1.436, 20.493], ["M6", 1.436, 25.893], ["M6", 1.436, 31.293], ["M6", 1.436, 36.693], ["M6", 1.436, 42.093], ["M6", 1.436, 47.493], ["M6", 1.436, 52.893], ["M6", 10.992, 4.293], ["M6", 10.992, 9.693], ["M6", 10.992, 15.093], ["M6", 10.992, 20.493], ["M6", 10.992, 25.893], ["M6", 10.992, 31.293], ["M6", 10.992, 36.693], ["M6", 10.992, 42.093], ["M6", 10.992, 47.493], ["M6", 10.992, 52.893], ["M6", 20.992, 4.293], ["M6", 20.992, 9.693], ["M6", 20.992, 15.093], ["M6", 20.992, 20.493], ["M6", 20.992, 25.893], ["M6", 20.992, 31.293], ["M6", 20.992, 36.693], ["M6", 20.992, 42.093], ["M6", 20.992, 47.493], ["M6", 20.992, 52.893], ["M6", 30.992, 4.293], ["M6", 30.992, 9.693], ["M6", 30.992, 15.093], ["M6", 30.992, 20.493], ["M6", 30.992, 25.893], ["M6", 30.992, 31.293], ["M6", 30.992, 36.693], ["M6", 30.992, 42.093], ["M6", 30.992, 47.493], ["M6", 30.992, 52.893], ["M6", 40.992, 4.293], ["M6", 40.992, 9.693], ["M6", 40.992, 15.093], ["M6", 40.992, 20.493], ["M6", 40.992, 25.893], ["M6", 40.992, 31.293], ["M6", 40.992, 36.693], ["M6", 40.992, 42.093], ["M6", 40.992, 47.493], ["M6", 40.992, 52.893], ["M6", 50.992, 4.293], ["M6", 50.992, 9.693], ["M6", 50.992, 15.093], ["M6", 50.992, 20.493], ["M6", 50.992, 25.893], ["M6", 50.992, 31.293], ["M6", 50.992, 36.693], ["M6", 50.992, 42.093], ["M6", 50.992, 47.493], ["M6", 50.992, 52.893], ["M6", 60.992, 4.293], ["M6", 60.992, 9.693], ["M6", 60.992, 15.093], ["M6", 60.992, 20.493], ["M6", 60.992, 25.893], ["M6", 60.992, 31.293], ["M6", 60.992, 36.693], ["M6", 60.992, 42.093], ["M6", 60.992, 47.493], ["M6", 60.992, 52.893], ["M6", 70.992, 4.293], ["M6", 70.992, 9.693], ["M6", 70.992, 15.093], ["M6", 70.992, 20.493], ["M6", 70.992, 25.893], ["M6", 70.992, 31.293], ["M6", 70.992, 36.693], ["M6", 70.992, 42.093], ["M6", 70.992, 47.493], ["M6", 70.992, 52.893], ["M6", 80.992, 4.293], ["M6", 80.992, 9.693], ["M6", 80.992, 15.093], ["M6", 80.992, 20.493], ["M6", 80.992, 25.893], ["M6", 80.992, 31.293], ["M6", 80.992, 36.693], ["M6", 80.992, 42.093], ["M6", 80.992, 47.493], ["M6", 80.992, 52.893], ["M6", 90.992, 4.293], ["M6", 90.992, 9.693], ["M6", 90.992, 15.093], ["M6", 90.992, 20.493], ["M6", 90.992, 25.893], ["M6", 90.992, 31.293], ["M6", 90.992, 36.693], ["M6", 90.992, 42.093], ["M6", 90.992, 47.493], ["M6", 90.992, 52.893], ["M6", 100.992, 4.293], ["M6", 100.992, 9.693], ["M6", 100.992, 15.093], ["M6", 100.992, 20.493], ["M6", 100.992, 25.893], ["M6", 100.992, 31.293], ["M6", 100.992, 36.693], ["M6", 100.992, 42.093], ["M6", 100.992, 47.493], ["M6", 100.992, 52.893], ["M6", 110.932, 4.293], ["M6", 110.932, 9.693], ["M6", 110.932, 15.093], ["M6", 110.932, 20.493], ["M6", 110.932, 25.893], ["M6", 110.932, 31.293], ["M6", 110.932, 36.693], ["M6", 110.932, 42.093], ["M6", 110.932, 47.493], ["M6", 110.932, 52.893]]
sources.VSS = [["M6", 5.992, 1.593], ["M6", 5.992, 6.993], ["M6", 5.992, 12.393], ["M6", 5.992, 17.793], ["M6", 5.992, 23.193], ["M6", 5.992, 28.593], ["M6", 5.992, 33.993], ["M6", 5.992, 39.393], ["M6", 5.992, 44.793], ["M6", 5.992, 50.193], ["M6", 5.992, 55.593], ["M6", 15.992, 1.593], ["M6", 15.992, 6.993], ["M6", 15.992, 12.393], ["M6", 15.992, 17.793], ["M6", 15.992, 23.193], ["M6", 15.992, 28.593], ["M6", 15.992, 33.993], ["M6", 15.992, 39.393], ["M6", 15.992, 44.793], ["M6", 15.992, 50.193], ["M6", 15.992, 55.593], ["M6", 25.992, 1.593], ["M6", 25.992, 6.993], ["M6", 25.992, 12.393], ["M6", 25.992, 17.793], ["M6", 25.992, 23.193], ["M6", 25.992, 28.593], ["M6", 25.992, 33.993], ["M6", 25.992, 39.393], ["M6", 25.992, 44.793], ["M6", 25.992, 50.193], ["M6", 25.992, 55.593], ["M6", 35.992, 1.593], ["M6", 35.992, 6.993], ["M6", 35.992, 12.393], ["M6", 35.992, 17.793], ["M6", 35.992, 23.193], ["M6", 35.992, 28.593], ["M6", 35.992, 33.993], ["M6", 35.992, 39.393], ["M6", 35.992, 44.793], ["M6", 35.992, 50.193], ["M6", 35.992, 55.593], ["M6", 45.992, 1.593], ["M6", 45.992, 6.993], ["M6", 45.992, 12.393], ["M6", 45.992, 17.793], ["M6", 45.992, 23.193], ["M6", 45.992, 28.593], ["M6", 45.992, 33.993], ["M6", 45.992, 39.393], ["M6", 45.992, 44.793], ["M6", 45.992, 50.193], ["M6", 45.992, 55.593], ["M6", 55.992, 1.593], ["M6", 55.992, 6.993], ["M6", 55.992, 12.393], ["M6", 55.992, 17.793], ["M6", 55.992, 23.193], ["M6", 55.992, 28.593], ["M6", 55.992, 33.993], ["M6", 55.992, 39.393], ["M6", 55.992, 44.793], ["M6", 55.992, 50.193], ["M6", 55.992, 55.593], ["M6", 65.992, 1.593], ["M6", 65.992, 6.993], ["M6", 65.992, 12.393], ["M6", 65.992, 17.793], ["M6", 65.992, 23.193], ["M6", 65.992, 28.593], ["M6", 65.992, 33.993], ["M6", 65.992, 39.393], ["M6", 65.992, 44.793], ["M6", 65.992, 50.193], ["M6", 65.992, 55.593], ["M6", 75.992, 1.593], ["M6", 75.992, 6.993], ["M6", 75.992, 12.393], ["M6", 75.992, 17.793], ["M6", 75.992, 23.193], ["M6", 75.992, 28.593], ["M6", 75.992, 33.993], ["M6", 75.992, 39.393], ["M6", 75.992, 44.793], ["M6", 75.992, 50.193], ["M6", 75.992, 55.593], ["M6", 85.992, 1.593], ["M6", 85.992, 6.993], ["M6", 85.992, 12.393], ["M6", 85.992, 17.793], ["M6", 85.992, 23.193], ["M6", 85.992, 28.593], ["M6", 85.992, 33.993], ["M6", 85.992, 39.393], ["M6", 85.992, 44.793], ["M6", 85.992, 50.193], ["M6", 85.992, 55.593], ["M6", 95.992, 1.593], ["M6", 95.992, 6.993], ["M6", 95.992, 12.393], ["M6", 95.992, 17.793], ["M6", 95.992, 23.193], ["M6", 95.992, 28.593], ["M6", 95.992, 33.993], ["M6", 95.992, 39.393], ["M6", 95.992, 44.793], ["M6", 95.992, 50.193], ["M6", 95.992, 55.593], ["M6", 105.992, 1.593], ["M6", 105.992, 6.993], ["M6", 105.992, 12.393], ["M6", 105.992, 17.793], ["M6", 105.992, 23.193], ["M6", 105.992, 28.593], ["M6", 105.992, 33.993], ["M6", 105.992, 39.393], ["M6", 105.992, 44.793], ["M6", 105.992, 50.193], ["M6", 105.992, 55.593]]
