# Written by scripts/check_stacks.py: where the top's via stacks land on the M6 supply pins of every copy, in partition coordinates.
[power]
sources.VDD = [["M6", 4.080, 4.293], ["M6", 4.080, 9.693], ["M6", 4.080, 15.093], ["M6", 4.080, 20.493], ["M6", 4.080, 25.893], ["M6", 4.080, 31.293], ["M6", 4.080, 36.693], ["M6", 4.080, 42.093], ["M6", 4.080, 47.493], ["M6", 4.080, 52.893], ["M6", 14.080, 4.293], ["M6", 14.080, 9.693], ["M6", 14.080, 15.093], ["M6", 14.080, 20.493], ["M6", 14.080, 25.893], ["M6", 14.080, 31.293], ["M6", 14.080, 36.693], ["M6", 14.080, 42.093], ["M6", 14.080, 47.493], ["M6", 14.080, 52.893], ["M6", 24.080, 4.293], ["M6", 24.080, 9.693], ["M6", 24.080, 15.093], ["M6", 24.080, 20.493], ["M6", 24.080, 25.893], ["M6", 24.080, 31.293], ["M6", 24.080, 36.693], ["M6", 24.080, 42.093], ["M6", 24.080, 47.493], ["M6", 24.080, 52.893], ["M6", 34.080, 4.293], ["M6", 34.080, 9.693], ["M6", 34.080, 15.093], ["M6", 34.080, 20.493], ["M6", 34.080, 25.893], ["M6", 34.080, 31.293], ["M6", 34.080, 36.693], ["M6", 34.080, 42.093], ["M6", 34.080, 47.493], ["M6", 34.080, 52.893], ["M6", 44.080, 4.293], ["M6", 44.080, 9.693], ["M6", 44.080, 15.093], ["M6", 44.080, 20.493], ["M6", 44.080, 25.893], ["M6", 44.080, 31.293], ["M6", 44.080, 36.693], ["M6", 44.080, 42.093], ["M6", 44.080, 47.493], ["M6", 44.080, 52.893], ["M6", 54.080, 4.293], ["M6", 54.080, 9.693], ["M6", 54.080, 15.093], ["M6", 54.080, 20.493], ["M6", 54.080, 25.893], ["M6", 54.080, 31.293], ["M6", 54.080, 36.693], ["M6", 54.080, 42.093], ["M6", 54.080, 47.493], ["M6", 54.080, 52.893], ["M6", 64.080, 4.293], ["M6", 64.080, 9.693], ["M6", 64.080, 15.093], ["M6", 64.080, 20.493], ["M6", 64.080, 25.893], ["M6", 64.080, 31.293], ["M6", 64.080, 36.693], ["M6", 64.080, 42.093], ["M6", 64.080, 47.493], ["M6", 64.080, 52.893], ["M6", 74.080, 4.293], ["M6", 74.080, 9.693], ["M6", 74.080, 15.093], ["M6", 74.080, 20.493], ["M6", 74.080, 25.893], ["M6", 74.080, 31.293], ["M6", 74.080, 36.693], ["M6", 74.080, 42.093], ["M6", 74.080, 47.493], ["M6", 74.080, 52.893], ["M6", 84.080, 4.293], ["M6", 84.080, 9.693], ["M6", 84.080, 15.093], ["M6", 84.080, 20.493], ["M6", 84.080, 25.893], ["M6", 84.080, 31.293], ["M6", 84.080, 36.693], ["M6", 84.080, 42.093], ["M6", 84.080, 47.493], ["M6", 84.080, 52.893], ["M6", 94.080, 4.293], ["M6", 94.080, 9.693], ["M6", 94.080, 15.093], ["M6", 94.080, 20.493], ["M6", 94.080, 25.893], ["M6", 94.080, 31.293], ["M6", 94.080, 36.693], ["M6", 94.080, 42.093], ["M6", 94.080, 47.493], ["M6", 94.080, 52.893], ["M6", 104.080, 4.293], ["M6", 104.080, 9.693], ["M6", 104.080, 15.093], ["M6", 104.080, 20.493], ["M6", 104.080, 25.893], ["M6", 104.080, 31.293], ["M6", 104.080, 36.693], ["M6", 104.080, 42.093], ["M6", 104.080, 47.493], ["M6", 104.080, 52.893]]
sources.VSS = [["M6", 9.080, 1.593], ["M6", 9.080, 6.993], ["M6", 9.080, 12.393], ["M6", 9.080, 17.793], ["M6", 9.080, 23.193], ["M6", 9.080, 28.593], ["M6", 9.080, 33.993], ["M6", 9.080, 39.393], ["M6", 9.080, 44.793], ["M6", 9.080, 50.193], ["M6", 9.080, 55.593], ["M6", 19.080, 1.593], ["M6", 19.080, 6.993], ["M6", 19.080, 12.393], ["M6", 19.080, 17.793], ["M6", 19.080, 23.193], ["M6", 19.080, 28.593], ["M6", 19.080, 33.993], ["M6", 19.080, 39.393], ["M6", 19.080, 44.793], ["M6", 19.080, 50.193], ["M6", 19.080, 55.593], ["M6", 29.080, 1.593], ["M6", 29.080, 6.993], ["M6", 29.080, 12.393], ["M6", 29.080, 17.793], ["M6", 29.080, 23.193], ["M6", 29.080, 28.593], ["M6", 29.080, 33.993], ["M6", 29.080, 39.393], ["M6", 29.080, 44.793], ["M6", 29.080, 50.193], ["M6", 29.080, 55.593], ["M6", 39.080, 1.593], ["M6", 39.080, 6.993], ["M6", 39.080, 12.393], ["M6", 39.080, 17.793], ["M6", 39.080, 23.193], ["M6", 39.080, 28.593], ["M6", 39.080, 33.993], ["M6", 39.080, 39.393], ["M6", 39.080, 44.793], ["M6", 39.080, 50.193], ["M6", 39.080, 55.593], ["M6", 49.080, 1.593], ["M6", 49.080, 6.993], ["M6", 49.080, 12.393], ["M6", 49.080, 17.793], ["M6", 49.080, 23.193], ["M6", 49.080, 28.593], ["M6", 49.080, 33.993], ["M6", 49.080, 39.393], ["M6", 49.080, 44.793], ["M6", 49.080, 50.193], ["M6", 49.080, 55.593], ["M6", 59.080, 1.593], ["M6", 59.080, 6.993], ["M6", 59.080, 12.393], ["M6", 59.080, 17.793], ["M6", 59.080, 23.193], ["M6", 59.080, 28.593], ["M6", 59.080, 33.993], ["M6", 59.080, 39.393], ["M6", 59.080, 44.793], ["M6", 59.080, 50.193], ["M6", 59.080, 55.593], ["M6", 69.080, 1.593], ["M6", 69.080, 6.993], ["M6", 69.080, 12.393], ["M6", 69.080, 17.793], ["M6", 69.080, 23.193], ["M6", 69.080, 28.593], ["M6", 69.080, 33.993], ["M6", 69.080, 39.393], ["M6", 69.080, 44.793], ["M6", 69.080, 50.193], ["M6", 69.080, 55.593], ["M6", 79.080, 1.593], ["M6", 79.080, 6.993], ["M6", 79.080, 12.393], ["M6", 79.080, 17.793], ["M6", 79.080, 23.193], ["M6", 79.080, 28.593], ["M6", 79.080, 33.993], ["M6", 79.080, 39.393], ["M6", 79.080, 44.793], ["M6", 79.080, 50.193], ["M6", 79.080, 55.593], ["M6", 89.080, 1.593], ["M6", 89.080, 6.993], ["M6", 89.080, 12.393], ["M6", 89.080, 17.793], ["M6", 89.080, 23.193], ["M6", 89.080, 28.593], ["M6", 89.080, 33.993], ["M6", 89.080, 39.393], ["M6", 89.080, 44.793], ["M6", 89.080, 50.193], ["M6", 89.080, 55.593], ["M6", 99.080, 1.593], ["M6", 99.080, 6.993], ["M6", 99.080, 12.393], ["M6", 99.080, 17.793], ["M6", 99.080, 23.193], ["M6", 99.080, 28.593], ["M6", 99.080, 33.993], ["M6", 99.080, 39.393], ["M6", 99.080, 44.793], ["M6", 99.080, 50.193], ["M6", 99.080, 55.593], ["M6", 109.080, 1.593], ["M6", 109.080, 6.993], ["M6", 109.080, 12.393], ["M6", 109.080, 17.793], ["M6", 109.080, 23.193], ["M6", 109.080, 28.593], ["M6", 109.080, 33.993], ["M6", 109.080, 39.393], ["M6", 109.080, 44.793], ["M6", 109.080, 50.193], ["M6", 109.080, 55.593]]
